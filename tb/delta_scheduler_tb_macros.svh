  // macro enables, from the counts that every macro model keeps; the
  // vertex macros are told apart by the bank in their instance names, which
  // the netlists keep as well
  localparam int INIT_EDGES = 258;

  int     vertex_macro [8];
  int     pool_macro [$];
  longint enables_seen [$];
  longint writes_seen [$];
  longint enables_marked [$];
  longint vertex_enables_at_init;
  longint vertex_writes_at_init;
  longint pool_enables_at_init;
  longint pool_writes_at_init;
  longint pool_enables_marked;
  longint pool_writes_marked;
  bit     chunk_unread [4][256];
  longint bank_enables_marked [8];
  longint bank_writes_marked [8];
  int     edges_low;
  int     edges_high;
  bit     initializing;
  bit     quiet_after_init;
  bit     macros_found;
  bit     chunks_tracked;

  function automatic int bank_of_macro(string name);
    for (int i = 0; i + 7 < name.len(); i++)
      if (name.substr(i, i + 6) == "filter[" && name[i + 7] >= 8'h30 && name[i + 7] <= 8'h37)
        return name[i + 7] - 8'h30;
    return -1;
  endfunction

  function automatic void find_macros();
    for (int b = 0; b < 8; b++)
      vertex_macro[b] = -1;
    foreach (macro_activity::names[i]) begin
      enables_seen.push_back(0);
      writes_seen.push_back(0);
      enables_marked.push_back(0);
      if (macro_activity::widths[i] == 64) begin
        int bank;
        bank = bank_of_macro(macro_activity::names[i]);
        if (bank < 0 || vertex_macro[bank] >= 0)
          fail($sformatf("vertex macro %s has no bank of its own in its name", macro_activity::names[i]));
        else
          vertex_macro[bank] = i;
      end
      else
        pool_macro.push_back(i);
    end
    for (int b = 0; b < 8; b++)
      if (vertex_macro[b] < 0)
        fail($sformatf("no vertex macro of bank %0d among %0d macros", b, macro_activity::names.size()));
    if (pool_macro.size() != 4)
      fail($sformatf("%0d pool macros, expected 4", pool_macro.size()));
    macros_found = 1;
  endfunction

  function automatic longint vertex_total(bit writes);
    longint total;
    total = 0;
    for (int b = 0; b < 8; b++)
      total += writes ? macro_activity::writes[vertex_macro[b]] : macro_activity::enables[vertex_macro[b]];
    return total;
  endfunction

  function automatic longint pool_total(bit writes);
    longint total;
    total = 0;
    foreach (pool_macro[k])
      total += writes ? macro_activity::writes[pool_macro[k]] : macro_activity::enables[pool_macro[k]];
    return total;
  endfunction

  function automatic bit is_pool(int index);
    foreach (pool_macro[i])
      if (pool_macro[i] == index)
        return 1;
    return 0;
  endfunction

  function automatic int pool_position(int index);
    foreach (pool_macro[k])
      if (pool_macro[k] == index)
        return k;
    return -1;
  endfunction

  // every pool access after the reset alternates on its row: a chunk is
  // written when it is appended, flushed or pushed onto the free list, and
  // read once, by the drain or as the list's head, before its next write
  function automatic void pool_access(int index, longint enabled, longint written);
    int position;
    int row;
    position = pool_position(index);
    row = macro_activity::rows[index];
    if (enabled > 1 || written > enabled)
      fail($sformatf("pool macro %s counts %0d enables and %0d writes at one edge", macro_activity::names[index], enabled, written));
    else if (!chunks_tracked)
      return;
    else if (written == 1) begin
      if (chunk_unread[position][row])
        fail($sformatf("pool macro %s writes row %0d again before the chunk written there is read", macro_activity::names[index], row));
      chunk_unread[position][row] = 1;
    end
    else if (enabled == 1) begin
      if (!chunk_unread[position][row])
        fail($sformatf("pool macro %s reads row %0d, which holds no chunk written since its last read or the core reset",
                       macro_activity::names[index], row));
      chunk_unread[position][row] = 0;
    end
  endfunction

  function automatic void forget_chunks();
    for (int m = 0; m < 4; m++)
      for (int r = 0; r < 256; r++)
        chunk_unread[m][r] = 0;
  endfunction

  // one edge: a vertex macro writes its initial record from the fourth edge
  // of the core reset to the 258th after it, a pool macro stays off until
  // the readies rise, and no macro is enabled from then to the first update
  function automatic void macro_edge(bit reset_low, bit ready_all, bit taken);
    for (int i = 0; i < macro_activity::names.size(); i++) begin
      longint enabled;
      longint written;
      int     row;
      string  name;
      enabled = macro_activity::enables[i] - enables_seen[i];
      written = macro_activity::writes[i] - writes_seen[i];
      enables_seen[i] = macro_activity::enables[i];
      writes_seen[i] = macro_activity::writes[i];
      name = macro_activity::names[i];
      row = edges_high <= 3 ? 0 : edges_high - 3;
      if (reset_low && edges_low >= 4 || !reset_low && initializing && edges_high <= INIT_EDGES) begin
        if (is_pool(i) && enabled != 0)
          fail($sformatf("pool macro %s is enabled at edge %0d %s the core reset", name,
                         reset_low ? edges_low : edges_high, reset_low ? "into" : "after"));
        else if (!is_pool(i) && (enabled != 1 || written != 1 || macro_activity::rows[i] != (reset_low ? 0 : row)))
          fail($sformatf("vertex macro %s at edge %0d %s the core reset: %0d enables, %0d writes, row %0d, expected a write of row %0d",
                         name, reset_low ? edges_low : edges_high, reset_low ? "into" : "after", enabled, written,
                         macro_activity::rows[i], reset_low ? 0 : row));
      end
      else if ((!reset_low && initializing || quiet_after_init) && enabled != 0)
        fail($sformatf("macro %s is enabled at edge %0d after the core reset, %s", name, edges_high,
                       initializing ? "after the initialization writes" : "before the first update"));
      else if (is_pool(i) && enabled != 0)
        pool_access(i, enabled, written);
    end
    // pool rows are not tracked before the fourth edge into the first core
    // reset, since the random power-up state may enable a pool macro until
    // the synchronized reset has cleared the core
    if (reset_low) begin
      if (edges_low >= 4) begin
        forget_chunks();
        chunks_tracked = 1;
      end
      return;
    end
    if (initializing && edges_high == INIT_EDGES) begin
      vertex_enables_at_init = vertex_total(0);
      vertex_writes_at_init = vertex_total(1);
      pool_enables_at_init = pool_total(0);
      pool_writes_at_init = pool_total(1);
    end
    if (initializing && edges_high > INIT_EDGES && ready_all) begin
      initializing = 0;
      quiet_after_init = 1;
    end
    if (quiet_after_init && taken)
      quiet_after_init = 0;
  endfunction

  initial begin
    edges_low = 0;
    edges_high = 0;
    initializing = 1;
    quiet_after_init = 0;
    macros_found = 0;
    chunks_tracked = 0;
    forget_chunks();
    #(0.5);
    find_macros();
  end

  // the reset is taken as it stands at each edge, since the bench may move
  // it at any time within a cycle
  always @(posedge clk) begin
    bit reset_low;
    bit ready_all;
    bit taken;
    reset_low = !rst_n;
    ready_all = ingress_ready == 4'hF;
    taken = (ingress_valid & ingress_ready) != 0;
    if (reset_low) begin
      if (edges_high > 0) begin
        edges_low = 0;
        initializing = 1;
        quiet_after_init = 0;
      end
      edges_low++;
      edges_high = 0;
    end
    else if (edges_high < INIT_EDGES + 1000)
      edges_high++;
    #(clk_period * 0.05);
    if (macros_found)
      macro_edge(reset_low, ready_all, taken);
  end

  // idle: no macro is enabled, and the vertex macros have written each
  // improvement and re-placement and read for each update, each stale check
  // and each re-placement since the initialization; a re-placement read that
  // finds the record written again ends as STALE without a write
  function automatic void mark_idle_macros();
    foreach (enables_marked[i])
      enables_marked[i] = macro_activity::enables[i];
  endfunction

  function automatic void expect_idle_macros();
    foreach (enables_marked[i])
      if (macro_activity::enables[i] != enables_marked[i])
        fail($sformatf("macro %s is enabled %0d times while the slice is idle", macro_activity::names[i],
                       macro_activity::enables[i] - enables_marked[i]));
  endfunction

  function automatic void expect_vertex_accesses(int unsigned values [9], int unsigned replaced);
    longint writes;
    longint reads;
    longint least;
    longint slack;
    writes = vertex_total(1) - vertex_writes_at_init;
    reads = vertex_total(0) - vertex_enables_at_init - writes;
    least = longint'(values[0]) + values[2] + 2 * longint'(replaced);
    slack = model.replacement_slack();
    if (slack > values[5])
      slack = values[5];
    if (writes != longint'(values[2]) + values[3] + replaced)
      fail($sformatf("vertex macros write %0d times since the initialization, FILED %0d + MERGED %0d + REPLACED %0d",
                     writes, values[2], values[3], replaced));
    if (reads < least || reads > least + slack)
      fail($sformatf("vertex macros read %0d times since the initialization, expected ACCEPTED %0d + FILED %0d + 2 REPLACED %0d, and at most %0d more for clamped entries whose vertex improved again (STALE %0d)",
                     reads, values[0], values[2], replaced, slack, values[5]));
  endfunction

  // pool macros at idle: each read takes a chunk that a write left, every
  // chunk written for a bucket has been read by the drain, and a push onto
  // the free list follows the drain's read of its chunk; a flush that went
  // to the drain directly left no access, so the entries bound no count
  function automatic void expect_pool_accesses(int unsigned values [9], int unsigned replaced);
    longint writes;
    longint reads;
    writes = pool_total(1) - pool_writes_at_init;
    reads = pool_total(0) - pool_enables_at_init - writes;
    if (reads > writes || writes - reads > free_after_reset)
      fail($sformatf("pool macros write %0d and read %0d times since the initialization at idle, so %0d chunks would lie on the free list of %0d",
                     writes, reads, writes - reads, free_after_reset));
    if (writes > 2 * reads)
      fail($sformatf("pool macros read %0d and write %0d times since the initialization, for %0d entries filed: at most twice as many writes as reads",
                     reads, writes, longint'(values[2]) + replaced));
  endfunction

  // pool accesses of a directed case
  function automatic void mark_pool();
    pool_enables_marked = pool_total(0);
    pool_writes_marked = pool_total(1);
  endfunction

  task automatic expect_pool_counts(input int reads, input int least_writes, input int most_writes, input string what);
    longint written;
    longint read;
    written = pool_total(1) - pool_writes_marked;
    read = pool_total(0) - pool_enables_marked - written;
    if (read != reads || written < least_writes || written > most_writes)
      fail($sformatf("%s: pool macros read %0d and write %0d times, expected %0d reads and %0d to %0d writes",
                     what, read, written, reads, least_writes, most_writes));
  endtask

  // per bank, where a directed case knows every access
  function automatic void mark_banks();
    for (int b = 0; b < 8; b++) begin
      bank_enables_marked[b] = macro_activity::enables[vertex_macro[b]];
      bank_writes_marked[b] = macro_activity::writes[vertex_macro[b]];
    end
  endfunction

  task automatic expect_bank_accesses(input int reads [8], input int writes [8], input string what);
    for (int b = 0; b < 8; b++) begin
      longint enabled;
      longint written;
      enabled = macro_activity::enables[vertex_macro[b]] - bank_enables_marked[b];
      written = macro_activity::writes[vertex_macro[b]] - bank_writes_marked[b];
      if (written != writes[b] || enabled != reads[b] + writes[b])
        fail($sformatf("%s: vertex macro of bank %0d enabled %0d times with %0d writes, expected %0d reads and %0d writes",
                       what, b, enabled, written, reads[b], writes[b]));
    end
  endtask
