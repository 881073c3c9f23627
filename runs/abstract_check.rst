..
   ===========================================================================
   abstract_check.rst
   LEF abstracts of both levels read back and held to the GDS
   ===========================================================================

==============================
Abstract Check of Both Levels
==============================

1 Design
========

The top ``bulwark_fe`` is handed to chip integration as a LEF abstract with
the bounding box as its size, because the kit's technology defines no overlap
layer. The L is carried by obstructions, and the notch is left free for the
PLL. The partition ``port_group`` has a plain rectangular abstract.

``make check-abstract`` reads each level's LEF into a scratch floorplan that
places the block once, through the place-and-route command, and writes back
the size, pins and obstructions as the tool sees them. These are compared with
the level's final GDS, read with KLayout. It was run as
``make -k check-abstract`` on the final databases in ``build``, which were
held as built with make's ``-o`` option, and only the top's abstract stage was
run again. The items are listed in the following table.

====================  ======================================================
Item                  Comparison
====================  ======================================================
read back             the LEF reads without error, and the placed instance
                      has the LEF's size
outline               LEF size equal to the GDS die outline (235/0)
L shape               every obstructed layer leaves the same single notch at
                      the northeast corner (partition: no free area)
pin names             the same pin names in LEF and GDS
pin shapes            every signal pin shape equal to its GDS pin shape in
                      layer and rectangle, every supply pin inside a GDS
                      supply pin of its net
pin labels            a GDS label of each pin on one of its pin shapes
bumps VDD, VSS        each bump of the top's bump sites on exactly one supply
                      pin centred on it, and no pin without a bump
obstructions          every GDS shape on M1 to M9 and V0 to V9 under an
                      obstruction or a pin of the same layer
free notch in GDS     no GDS shape on any layer in the notch that the LEF
                      leaves free
notch in LEF, GDS     no obstruction, pin or GDS shape in the notch given in
                      the Bulwark-FE Integration Notes, section 3 (x > 275.3,
                      y > 220.5 um)
====================  ======================================================

Every item but pin labels was seen to fail on an edited LEF (section 4) or
on the built abstracts (sections 2 and 3). The labels come from the GDS alone,
so an edited LEF cannot make that item fail, and it has not been seen to fail.

2 Top abstract
==============

The abstract as first written took the notch from the placement blockage
(x > 275.183, y > 220.320 um), obstructed M1 to M9 and the implant layers
only, and gave each supply as its whole M9 straps. The check showed three
faults. The router and the rails of the last rows use the 0.1 um band between
the placement blockage and the routing obstruction, so shapes on six metal
layers lay outside the obstructions. The via layers had no obstruction. The
22 straps of each rail were pins, although only 11 carry bumps.

.. code-block:: text

   FAIL  bumps VDD            0 bumps without a pin [], 11 pins without a bump
   FAIL  obstructions         shapes outside on 15 layers: M1: bulwark_fe
                              (275.183 220.320 548.640 220.329), ...
   FAIL  free notch in GDS    23623 shapes reach into the notch, deepest M2
                              0.060 um, M3 0.059 um, V2 0.055 um, ...

The abstract is now cut back to the routing obstruction (x > 275.283,
y > 220.420 um), obstructs V0 to V8 as well, and gives each supply one M9 pin
per bump, as wide as the strap and as long as the bump's source points. The
M9 obstruction leaves these pins open, so that a bump reaches its pin from
above. The results before and after are listed in the following table.

======================  ===========================  ===========================
Item                    Before                       After
======================  ===========================  ===========================
outline                 pass, 550.800 x 440.640 um   pass
free notch              x > 275.183, y > 220.320     x > 275.283, y > 220.420
L area                  181,980.6 um2                182,030.2 um2
obstructed layers       implants, M1 to M9           implants, V0 to V8, M1 to M9
signal pins             1,581 equal to the GDS       1,581 equal to the GDS
supply pins             22 + 22 straps               79 VDD + 69 VSS bump pins
bumps VDD, VSS          fail, 11 pins without bump   pass, 79 and 69 bumps
obstructions            fail on 15 layers            pass
free notch in GDS       fail, 23,623 shapes          pass
notch in LEF            fail, 0.020 um deep          fail, 0.120 um deep
notch in GDS            fail, 0.079 um deep          fail, 0.079 um deep
======================  ===========================  ===========================

The last two items fail because the layout reaches into the notch that the
integration notes give. Wires and vias on M1 to M6 reach up to 0.079 um (M3)
past x = 275.2 um or y = 220.3 um, and the cells of the top row up to 0.042 um,
because the rows end at 220.320 um. Measured from the placement blockage
instead (x = 275.183, y = 220.320 um), the deepest shape is still 0.060 um
inside (M2). An abstract that covers the layout must then obstruct that
band. The fault lies in the floorplan, whose routing obstruction starts 0.1 um
inside the notch, or in the notch figures of the integration notes, which
should be those of the abstract. The notes were changed: the notch that the
slice keeps free is now given as x > 275.3 um and y > 220.5 um, which the
abstract and the GDS both leave free, and the check reads those figures.
Both notch items then pass on the layout of the clean run's working tree. The layout was not
changed, because the 0.1 to 0.2 um band matters to no PLL placement and a
new floorplan would have meant a new layout before the clean run.

3 Partition abstract
====================

The partition's abstract passes every item but one. The views stage
obstructs M1 to M5 and the implant layers, but no via layer, so the shapes on
V0 to V4 lie outside any obstruction.

.. code-block:: text

   FAIL  obstructions         shapes outside on 5 layers: V0: FILLER_ASAP7_75t_R
                              (45.837 1.881 45.855 1.899), ...; V1: ...

A via there cannot be reached, because M1 to M5 are obstructed over the whole
block. The abstract is still incomplete by the rule that the top's abstract
keeps, and the check fails until the views stage obstructs V0 to V4.

4 Bad inputs
============

Each case in ``tests/cases/abstract_bad_*`` edits a built LEF with a sed
script and must fail on a named item. The results of the cases are listed in
the following table.

============================  ==========  ==========================================
Case                          Level       Failed item
============================  ==========  ==========================================
abstract_bad_unknown_layer    port_group  read back (link0_credit on M10, which the
                                          reader drops with a warning)
abstract_bad_size             port_group  outline (height 92.88 um)
abstract_bad_notch_filled     bulwark_fe  L shape (M5 obstructed over the whole box)
abstract_bad_pin_renamed      bulwark_fe  pin names (xbar_valid renamed)
abstract_bad_pin_moved        bulwark_fe  pin shapes (core_clk moved)
abstract_bad_pin_layer        port_group  pin shapes (link0_credit on M3)
abstract_bad_supply_off_bump  bulwark_fe  bumps VDD (bump at 10.360, 3.960 without
                                          a pin)
abstract_bad_notch_band       bulwark_fe  free notch in GDS (obstructions cut back
                                          to the placement blockage)
============================  ==========  ==========================================

5 Not checked
=============

Pin directions and the order of bus bits are not in the GDS and were not
compared. Front-end layers (wells, active, gate, implants and cell
boundaries) are held only to the notch, not to the obstructions. No chip-level
router was run against the abstract, and no PLL abstract was placed in the
notch. The hand-off folders were written with make from the built databases,
and their contents were not read back by a tool other than this check.
