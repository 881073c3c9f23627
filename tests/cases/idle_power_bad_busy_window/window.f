// ============================================================================
// window.f
// Window over the first cell of the idle_wake run
// ============================================================================
+window_from_ns=1000
+window_to_ns=1550
