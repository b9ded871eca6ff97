package bank_model;

  import bfs_pkg::*;

  localparam int VERTICES = 1 << LOCAL_W;
  localparam int WORDS = VERTICES / WORD_W;

  // RANDOM SOURCE
  // Both simulators draw the same sequence from a seed, so a failing seed repeats anywhere.
  class Random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e3779b9, seed} ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // REFERENCE MODEL
  typedef struct packed {
    logic                valid;
    logic [VERTEX_W-1:0] parent;
    logic [DEPTH_W-1:0]  depth;
  } candidate_t;

  class BankReference;
    bit visited [VERTICES];            // a record was seen since CLEAR
    bit committed [VERTICES];          // visited before the last SWAP or CLEAR
    bit touched [VERTICES];            // any VISIT, claim or SEED since CLEAR
    bit reserved [VERTICES];           // handed out by free_vertex
    bit owed [VERTICES];               // reached while unvisited, record not seen yet
    bit next_frontier [VERTICES];
    bit frontier [VERTICES];
    candidate_t first_probe [VERTICES];
    candidate_t first_claim [VERTICES];
    candidate_t seed [VERTICES];
    int unsigned expected_claims [logic [CLAIM_OUT_W-1:0]];
    int unsigned owed_count;
    int unsigned claim_count;
    int unsigned found;
    int unsigned records;
    bit undefined;                     // after a reset and before CLEAR
    string last_error;

    function new();
      reset();
      records = 0;
    endfunction

    function void clear();
      for (int i = 0; i < VERTICES; i++) begin
        visited[i] = 0;
        committed[i] = 0;
        touched[i] = 0;
        reserved[i] = 0;
        owed[i] = 0;
        next_frontier[i] = 0;
        frontier[i] = 0;
        first_probe[i] = '0;
        first_claim[i] = '0;
        seed[i] = '0;
      end
      expected_claims.delete();
      owed_count = 0;
      claim_count = 0;
      found = 0;
      undefined = 0;
    endfunction

    // Bitmaps are undefined after a reset, so until CLEAR only the rule of one record per vertex is checked.
    function void reset();
      clear();
      undefined = 1;
    endfunction

    // INPUTS
    function void reach(int unsigned vertex, logic [VERTEX_W-1:0] parent, logic [DEPTH_W-1:0] depth, int source);
      candidate_t entry;
      entry.valid = 1;
      entry.parent = parent;
      entry.depth = depth;
      touched[vertex] = 1;
      if (visited[vertex]) begin
        return;
      end
      if (!owed[vertex] && !undefined) begin
        owed[vertex] = 1;
        owed_count++;
      end
      case (source)
        0: if (!first_probe[vertex].valid) first_probe[vertex] = entry;
        1: if (!first_claim[vertex].valid) first_claim[vertex] = entry;
        default: if (!seed[vertex].valid) seed[vertex] = entry;
      endcase
    endfunction

    function void visit(int unsigned vertex, logic [VERTEX_W-1:0] parent, logic [DEPTH_W-1:0] depth);
      reach(vertex, parent, depth, 0);
    endfunction

    function void claim_in(int unsigned vertex, logic [VERTEX_W-1:0] parent, logic [DEPTH_W-1:0] depth);
      reach(vertex, parent, depth, 1);
    endfunction

    function void seed_vertex(logic [VERTEX_W-1:0] root);
      reach(int'(root[SHARD_W-1:BANK_W]), root, '0, 2);
    endfunction

    function void check(int unsigned target, logic [VERTEX_W-1:0] unvisited);
      logic [CLAIM_OUT_W-1:0] key;
      if (undefined || !frontier[target]) begin
        return;
      end
      key = {unvisited[SHARD_W-1:0], LOCAL_W'(target)};
      if (expected_claims.exists(key)) begin
        expected_claims[key]++;
      end else begin
        expected_claims[key] = 1;
      end
      claim_count++;
    endfunction

    // OUTPUTS
    // Each returns 1 when the output is allowed, and leaves the reason in last_error otherwise.
    function bit agrees(candidate_t entry, logic [VERTEX_W-1:0] parent, logic [DEPTH_W-1:0] depth);
      return entry.valid && entry.parent == parent && entry.depth == depth;
    endfunction

    function bit record(logic [BANK_RECORD_W-1:0] data);
      int unsigned vertex;
      logic [VERTEX_W-1:0] parent;
      logic [DEPTH_W-1:0] depth;
      vertex = int'(data[BANK_RECORD_VERTEX_LSB +: LOCAL_W]);
      parent = data[BANK_RECORD_PARENT_LSB +: VERTEX_W];
      depth = data[BANK_RECORD_DEPTH_LSB +: DEPTH_W];
      records++;
      if (visited[vertex]) begin
        $sformat(last_error, "second record for vertex %0d (parent %h depth %0d)", vertex, parent, depth);
        return 0;
      end
      if (!touched[vertex]) begin
        $sformat(last_error, "record for vertex %0d, which no VISIT reached (parent %h depth %0d)", vertex, parent, depth);
        return 0;
      end
      if (!undefined && !agrees(first_probe[vertex], parent, depth) && !agrees(first_claim[vertex], parent, depth)
          && !agrees(seed[vertex], parent, depth)) begin
        $sformat(last_error, "record for vertex %0d has parent %h depth %0d; the first VISIT gave %h/%0d, the first claim %h/%0d, SEED %h/%0d",
                 vertex, parent, depth, first_probe[vertex].parent, first_probe[vertex].depth,
                 first_claim[vertex].parent, first_claim[vertex].depth, seed[vertex].parent, seed[vertex].depth);
        visited[vertex] = 1;
        return 0;
      end
      visited[vertex] = 1;
      next_frontier[vertex] = 1;
      if (owed[vertex]) begin
        owed[vertex] = 0;
        owed_count--;
      end
      found++;
      return 1;
    endfunction

    function bit claim_out(logic [CLAIM_OUT_W-1:0] data);
      if (!expected_claims.exists(data) || expected_claims[data] == 0) begin
        $sformat(last_error, "claim of u %0d by v %0d, which no CHECK of a frontier vertex asked for",
                 data[CLAIM_OUT_U_LSB +: SHARD_W], data[CLAIM_OUT_V_LSB +: LOCAL_W]);
        return 0;
      end
      expected_claims[data]--;
      if (expected_claims[data] == 0) begin
        expected_claims.delete(data);
      end
      claim_count--;
      return 1;
    endfunction

    // A scan word while probes run may miss pending bits of this level, never earlier ones.
    function bit work(logic [WORK_W-1:0] data, int unsigned index, bit exact);
      logic [WORD_W-1:0] frontier_word;
      logic [WORD_W-1:0] unvisited_word;
      int unsigned vertex;
      frontier_word = data[WORK_FRONTIER_LSB +: WORD_W];
      unvisited_word = data[WORK_UNVISITED_LSB +: WORD_W];
      if (data[WORK_INDEX_LSB +: WORD_INDEX_W] != WORD_INDEX_W'(index)) begin
        $sformat(last_error, "scan word %0d came with index %0d", index, data[WORK_INDEX_LSB +: WORD_INDEX_W]);
        return 0;
      end
      for (int bit_index = 0; bit_index < WORD_W; bit_index++) begin
        vertex = index * WORD_W + bit_index;
        if (frontier_word[bit_index] != frontier[vertex]) begin
          $sformat(last_error, "scan word %0d: frontier bit of vertex %0d is %0d, expected %0d",
                   index, vertex, frontier_word[bit_index], frontier[vertex]);
          return 0;
        end
        if (exact && unvisited_word[bit_index] == visited[vertex]) begin
          $sformat(last_error, "scan word %0d: vertex %0d shows %s, expected %s", index, vertex,
                   unvisited_word[bit_index] ? "unvisited" : "visited", visited[vertex] ? "visited" : "unvisited");
          return 0;
        end
        if (!unvisited_word[bit_index] && !touched[vertex]) begin
          $sformat(last_error, "scan word %0d: vertex %0d shows visited, but no VISIT reached it", index, vertex);
          return 0;
        end
        if (unvisited_word[bit_index] && committed[vertex]) begin
          $sformat(last_error, "scan word %0d: vertex %0d, visited before the last SWAP, shows unvisited", index, vertex);
          return 0;
        end
      end
      return 1;
    endfunction

    // COMMANDS
    function void swap();
      for (int i = 0; i < VERTICES; i++) begin
        frontier[i] = next_frontier[i];
        next_frontier[i] = 0;
        committed[i] = visited[i];
      end
      found = 0;
    endfunction

    function int unsigned frontier_count();
      int unsigned count;
      count = 0;
      for (int i = 0; i < VERTICES; i++) begin
        count += frontier[i];
      end
      return count;
    endfunction

    // A vertex in a word that no VISIT has reached and none was handed out for, or -1 when the word has none left.
    function int free_vertex(int unsigned word, int unsigned start);
      int unsigned vertex;
      for (int i = 0; i < WORD_W; i++) begin
        vertex = word * WORD_W + (start + i) % WORD_W;
        if (!touched[vertex] && !reserved[vertex]) begin
          reserved[vertex] = 1;
          return int'(vertex);
        end
      end
      return -1;
    endfunction
  endclass

endpackage
