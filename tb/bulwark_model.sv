// ============================================================================
// bulwark_model.sv
// Reference model and scoreboard of the slice
// ============================================================================

`timescale 1ns/1ps

package bulwark_model;

  // ==========================================================================
  // Sizes and cell layout
  // ==========================================================================

  localparam int LINKS        = 8;
  localparam int DESTINATIONS = 64;
  localparam int GROUPS       = 1024;
  localparam int CELL_BYTES   = 128;
  localparam int CRC_BYTE     = 124;
  localparam int GROUP_BYTE   = 8;
  localparam int TAG_BYTE     = 10;

  typedef logic [8*CELL_BYTES-1:0] cell_t;
  typedef logic [DESTINATIONS-1:0] bitmap_t;

  // ==========================================================================
  // Failure
  // ==========================================================================

  // Only the first failure is printed, because $finish takes effect at the
  // end of the time step and later checks in that step still run.
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1;
    $finish;
  endfunction

  // ==========================================================================
  // Idle window
  // ==========================================================================

  // Set by the testbench while the slice is idle and every regional gate has
  // had time to close
  bit idle_window = 0;

  // ==========================================================================
  // CRC-32 over bytes 0 to 123
  // ==========================================================================

  // Same result as zlib's crc32(): reflected, initial value and final xor of
  // all ones.
  function automatic logic [31:0] crc_table_entry(int index);
    logic [31:0] value;
    value = 32'(index);
    for (int b = 0; b < 8; b++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic logic [31:0] cell_crc(cell_t content);
    logic [31:0] crc;
    if (!crc_table_ready) begin
      for (int i = 0; i < 256; i++) begin
        crc_table[i] = crc_table_entry(i);
      end
      crc_table_ready = 1;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < CRC_BYTE; i++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ content[8*i +: 8]];
    end
    return ~crc;
  endfunction

  function automatic int unsigned cell_tag(cell_t content);
    return content[8*TAG_BYTE +: 32];
  endfunction

  function automatic int ones(bitmap_t value);
    int count;
    count = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      count += int'(value[d]);
    end
    return count;
  endfunction

  // ==========================================================================
  // One crossbar cell
  // ==========================================================================

  class cell_record;
    int unsigned id;
    cell_t       data;
    int          group;
    bit          accepted;
    realtime     accept_time;
    int          epoch;
    bit          lost_allowed;
    logic [7:0]  lossy_links;
    logic [7:0]  links_used;
    bitmap_t     delivered;
    realtime     last_delivery;

    function new(int unsigned id, cell_t data);
      this.id            = id;
      this.data          = data;
      this.group         = int'(data[8*GROUP_BYTE +: 10]);
      this.accepted      = 0;
      this.accept_time   = 0.0;
      this.epoch         = 0;
      this.lost_allowed  = 0;
      this.lossy_links   = '0;
      this.links_used    = '0;
      this.delivered     = '0;
      this.last_delivery = 0.0;
    endfunction
  endclass

  // ==========================================================================
  // Group table entry, effective between two times
  // ==========================================================================

  // A write may apply from the request on and must apply from its
  // acknowledge on.
  class group_entry;
    realtime possible;
    realtime certain;
    bitmap_t value;

    function new(realtime possible, realtime certain, bitmap_t value);
      this.possible = possible;
      this.certain  = certain;
      this.value    = value;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class reference_model;

    // Cells
    cell_record   cells[int unsigned];
    cell_record   active[$];
    int unsigned  last_link_tag[LINKS];
    bit           link_seen[LINKS];

    // Reachability matrix history, one list per link
    realtime      row_time[LINKS][$];
    bitmap_t      row_value[LINKS][$];

    // Group table history
    group_entry   group_history[GROUPS][$];

    // Start times of every cell on each link
    realtime      link_starts[LINKS][$];

    // Links of partitions in reset
    logic [7:0]   links_in_reset;

    // Counters of the current epoch
    int           epoch;
    longint       cells_in;
    longint       dropped_min;
    longint       dropped_max;
    longint       copies_min;
    longint       copies_max;
    longint       protocol_errors;

    // Totals over the run
    longint       copies_total;
    longint       cells_total;

    function new();
      for (int l = 0; l < LINKS; l++) begin
        row_time[l].push_back(0.0);
        row_value[l].push_back('0);
        last_link_tag[l] = 0;
        link_seen[l]     = 0;
      end
      links_in_reset = '0;
      epoch          = 0;
      copies_total   = 0;
      cells_total    = 0;
      clear_counters();
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void clear_counters();
      epoch           = epoch + 1;
      cells_in        = 0;
      dropped_min     = 0;
      dropped_max     = 0;
      copies_min      = 0;
      copies_max      = 0;
      protocol_errors = 0;
    endfunction

    function void protocol_error();
      protocol_errors++;
    endfunction

    // ------------------------------------------------------------------------
    // Reachability matrix
    // ------------------------------------------------------------------------

    function void reach_captured(int link, bitmap_t row, realtime now);
      row_time[link].push_back(now);
      row_value[link].push_back(row);
    endfunction

    function bitmap_t row_at(int link, realtime moment);
      bitmap_t value;
      value = row_value[link][0];
      for (int i = 0; i < row_time[link].size(); i++) begin
        if (row_time[link][i] > moment) begin
          break;
        end
        value = row_value[link][i];
      end
      return value;
    endfunction

    // Every row that link had at some time in [start, stop]
    function bitmap_t row_any(int link, realtime start, realtime stop);
      bitmap_t value;
      value = row_at(link, start);
      for (int i = 0; i < row_time[link].size(); i++) begin
        if (row_time[link][i] > start && row_time[link][i] <= stop) begin
          value = value | row_value[link][i];
        end
      end
      return value;
    endfunction

    function bit matrix_stable(realtime start, realtime stop);
      for (int l = 0; l < LINKS; l++) begin
        for (int i = 0; i < row_time[l].size(); i++) begin
          if (row_time[l][i] > start && row_time[l][i] <= stop) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bitmap_t reachable_at(realtime moment);
      bitmap_t value;
      value = '0;
      for (int l = 0; l < LINKS; l++) begin
        value = value | row_at(l, moment);
      end
      return value;
    endfunction

    // Destinations reachable at some time, and at every time, in the window
    function void reachable_window(realtime start, realtime stop, output bitmap_t ever, output bitmap_t steady);
      bitmap_t now_value;
      ever   = reachable_at(start);
      steady = ever;
      for (int l = 0; l < LINKS; l++) begin
        for (int i = 0; i < row_time[l].size(); i++) begin
          if (row_time[l][i] > start && row_time[l][i] <= stop) begin
            now_value = reachable_at(row_time[l][i]);
            ever      = ever | now_value;
            steady    = steady & now_value;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Group table
    // ------------------------------------------------------------------------

    function group_entry group_write(int group, bitmap_t value, realtime possible, realtime certain);
      group_entry entry;
      entry = new(possible, certain, value);
      group_history[group].push_back(entry);
      return entry;
    endfunction

    function bit group_known(int group);
      return group_history[group].size() > 0;
    endfunction

    function bitmap_t group_value(int group);
      return group_history[group][group_history[group].size() - 1].value;
    endfunction

    // Union and intersection of the values the lookup may have seen
    function void group_window(int group, realtime start, realtime stop, output bitmap_t any, output bitmap_t all);
      int base;
      base = -1;
      for (int i = 0; i < group_history[group].size(); i++) begin
        if (group_history[group][i].certain <= start) begin
          base = i;
        end
      end
      any = '0;
      all = '1;
      if (base >= 0) begin
        any = group_history[group][base].value;
        all = any;
      end
      for (int i = 0; i < group_history[group].size(); i++) begin
        if (i != base && group_history[group][i].certain > start && group_history[group][i].possible <= stop) begin
          any = any | group_history[group][i].value;
          all = all & group_history[group][i].value;
        end
      end
      if (base < 0 && any == '0 && all == '1) begin
        fail($sformatf("testbench sent group %0d before writing it", group));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Crossbar side
    // ------------------------------------------------------------------------

    function cell_record make_cell(int unsigned id, cell_t data);
      cell_record record;
      record = new(id, data);
      if (cells.exists(id)) begin
        fail($sformatf("testbench reused cell tag %08x", id));
      end
      cells[id] = record;
      return record;
    endfunction

    function void accept(cell_record record, realtime start);
      if (!group_known(record.group)) begin
        fail($sformatf("testbench sent group %0d before writing it", record.group));
      end
      record.accepted    = 1;
      record.accept_time = start;
      record.epoch       = epoch;
      record.lossy_links = links_in_reset;
      cells_in++;
      cells_total++;
      active.push_back(record);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The buffer, queues and matrix restart empty and the counters clear.
    function void core_reset(realtime now);
      foreach (active[i]) begin
        active[i].lost_allowed = 1;
      end
      for (int l = 0; l < LINKS; l++) begin
        reach_captured(l, '0, now);
      end
      clear_counters();
    endfunction

    // Copies of cells accepted before the partition's reset ends may be
    // lost on its two links.
    function void link_reset_begin(int partition);
      logic [7:0] mask;
      mask = 8'b11 << (2 * partition);
      links_in_reset = links_in_reset | mask;
      foreach (active[i]) begin
        active[i].lossy_links = active[i].lossy_links | mask;
      end
    endfunction

    function void link_reset_end(int partition);
      links_in_reset = links_in_reset & ~(8'b11 << (2 * partition));
    endfunction

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    function void link_started(int link, realtime now);
      link_starts[link].push_back(now);
    endfunction

    // Rate in Gb/s over whole cells, from the start of cell first to the
    // start of cell last
    function real link_rate(int link, int first, int last);
      if (first < 0 || last >= link_starts[link].size() || last <= first) begin
        fail($sformatf("link %0d carried %0d cells, too few to measure cells %0d to %0d", link, link_starts[link].size(), first, last));
      end
      return real'(last - first) * 1024.0 / (link_starts[link][last] - link_starts[link][first]);
    endfunction

    function void deliver(int link, cell_t copy, realtime now);
      int unsigned tag;
      cell_record  record;
      bitmap_t     sub;
      bitmap_t     group_any;
      bitmap_t     group_all;
      bitmap_t     row;
      logic [31:0] crc;

      // Identify the cell
      tag = cell_tag(copy);
      if (!cells.exists(tag)) begin
        fail($sformatf("link %0d delivered a cell that the crossbar never sent (tag %08x)", link, tag));
      end
      record = cells[tag];
      if (!record.accepted) begin
        fail($sformatf("link %0d delivered cell %08x, which was never accepted", link, tag));
      end

      // Order on the link
      if (link_seen[link] && tag <= last_link_tag[link]) begin
        fail($sformatf("link %0d delivered cell %08x after cell %08x", link, tag, last_link_tag[link]));
      end
      link_seen[link]     = 1;
      last_link_tag[link] = tag;

      // Unchanged bytes and CRC
      if (copy[8*GROUP_BYTE +: 8*(CRC_BYTE - GROUP_BYTE)] !== record.data[8*GROUP_BYTE +: 8*(CRC_BYTE - GROUP_BYTE)]) begin
        for (int i = GROUP_BYTE; i < CRC_BYTE; i++) begin
          if (copy[8*i +: 8] !== record.data[8*i +: 8]) begin
            fail($sformatf("link %0d cell %08x byte %0d is %02x, sent as %02x", link, tag, i, copy[8*i +: 8], record.data[8*i +: 8]));
          end
        end
      end
      crc = cell_crc(copy);
      if (copy[8*CRC_BYTE +: 32] !== crc) begin
        fail($sformatf("link %0d cell %08x CRC is %08x, expected %08x", link, tag, copy[8*CRC_BYTE +: 32], crc));
      end

      // Sub-bitmap
      sub = copy[63:0];
      if ($isunknown(sub) || sub == '0) begin
        fail($sformatf("link %0d cell %08x carries sub-bitmap %016x", link, tag, sub));
      end
      if (record.links_used[link]) begin
        fail($sformatf("link %0d carried cell %08x twice", link, tag));
      end
      if ((sub & record.delivered) != '0) begin
        fail($sformatf("link %0d cell %08x delivers destinations %016x a second time", link, tag, sub & record.delivered));
      end
      group_window(record.group, record.accept_time, now, group_any, group_all);
      if ((sub & ~group_any) != '0) begin
        fail($sformatf("link %0d cell %08x carries destinations %016x outside group %0d (%016x)", link, tag, sub & ~group_any, record.group, group_any));
      end
      row = row_any(link, record.accept_time, now);
      if ((sub & ~row) != '0) begin
        fail($sformatf("link %0d cell %08x carries destinations %016x that it does not reach (row %016x)", link, tag, sub & ~row, row));
      end

      // Destinations with the same reachable links share one copy
      if (matrix_stable(record.accept_time, now)) begin
        logic [7:0] signature [DESTINATIONS];
        for (int d = 0; d < DESTINATIONS; d++) begin
          signature[d] = '0;
        end
        for (int l = 0; l < LINKS; l++) begin
          row = row_at(l, record.accept_time);
          for (int d = 0; d < DESTINATIONS; d++) begin
            signature[d][l] = row[d];
          end
        end
        for (int d = 0; d < DESTINATIONS; d++) begin
          if (sub[d]) begin
            for (int e = 0; e < DESTINATIONS; e++) begin
              if (record.delivered[e] && signature[d] == signature[e]) begin
                fail($sformatf("cell %08x sent destinations %0d and %0d, which reach the same links, in different copies", tag, d, e));
              end
            end
          end
        end
      end

      // Record
      record.delivered     = record.delivered | sub;
      record.links_used    = record.links_used | (8'b1 << link);
      record.last_delivery = now;
      copies_total++;
      if (record.epoch == epoch) begin
        copies_min++;
        copies_max++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    // Destinations of an accepted cell that must still arrive
    function bitmap_t missing(cell_record record, realtime now);
      realtime stop;
      bitmap_t group_any;
      bitmap_t group_all;
      bitmap_t ever;
      bitmap_t steady;
      bitmap_t excused;
      if (record.lost_allowed) begin
        return '0;
      end
      stop = record.delivered == '0 ? now : record.last_delivery;
      group_window(record.group, record.accept_time, stop, group_any, group_all);
      reachable_window(record.accept_time, stop, ever, steady);
      excused = '0;
      for (int l = 0; l < LINKS; l++) begin
        if (record.lossy_links[l]) begin
          excused = excused | row_any(l, record.accept_time, stop);
        end
      end
      return group_all & steady & ~record.delivered & ~excused;
    endfunction

    function void finish_cell(cell_record record, realtime now);
      bitmap_t group_any;
      bitmap_t group_all;
      bitmap_t ever;
      bitmap_t steady;
      bit      exact;
      if (record.epoch != epoch) begin
        return;
      end
      group_window(record.group, record.accept_time, now, group_any, group_all);
      reachable_window(record.accept_time, now, ever, steady);
      exact = !record.lost_allowed && record.lossy_links == '0 && ((group_any & ever) & ~record.delivered) == '0;
      if (record.delivered == '0) begin
        if ((group_any & ever) == '0) begin
          dropped_min++;
        end
        dropped_max++;
      end
      if (!exact) begin
        copies_max += longint'(LINKS - ones({56'd0, record.links_used}));
      end
    endfunction

    // Retire complete cells and count those still missing destinations
    function int sweep(realtime now, output string first_missing);
      cell_record kept[$];
      bitmap_t    lacking;
      first_missing = "";
      foreach (active[i]) begin
        lacking = missing(active[i], now);
        if (lacking == '0) begin
          finish_cell(active[i], now);
        end else begin
          if (kept.size() == 0) begin
            first_missing = $sformatf("cell %08x (group %0d, accepted at %0.3f ns) lacks destinations %016x",
                                      active[i].id, active[i].group, active[i].accept_time, lacking);
          end
          kept.push_back(active[i]);
        end
      end
      active = kept;
      return kept.size();
    endfunction

  endclass

  // ==========================================================================
  // Shared instance
  // ==========================================================================

  reference_model model = new();

endpackage
