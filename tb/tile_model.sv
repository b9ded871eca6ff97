package tile_model_pkg;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TILE_ID = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LEVEL = 12'h010;
  localparam logic [11:0] REG_ROOT = 12'h014;
  localparam logic [11:0] REG_ALPHA = 12'h018;
  localparam logic [11:0] REG_BETA = 12'h01C;
  localparam logic [11:0] REG_DIR_CTRL = 12'h020;
  localparam logic [11:0] REG_VERTEX_COUNT = 12'h024;
  localparam logic [11:0] REG_LOCAL_EDGES = 12'h028;
  localparam logic [11:0] REG_REMOTE_EDGES = 12'h02C;
  localparam logic [11:0] REG_OUT_HEAD = 12'h040;
  localparam logic [11:0] REG_OUT_OFFSET = 12'h044;
  localparam logic [11:0] REG_OUT_EDGE = 12'h048;
  localparam logic [11:0] REG_IN_HEAD = 12'h04C;
  localparam logic [11:0] REG_IN_OFFSET = 12'h050;
  localparam logic [11:0] REG_IN_EDGE = 12'h054;
  localparam logic [11:0] REG_REMOTE_OFFSET = 12'h058;
  localparam logic [11:0] REG_REMOTE_EDGE = 12'h05C;
  localparam logic [11:0] REG_REMOTE_SENT = 12'h080;
  localparam logic [11:0] REG_REMOTE_RECEIVED = 12'h084;
  localparam logic [11:0] REG_FOUND = 12'h088;
  localparam logic [11:0] REG_VISITED = 12'h08C;
  localparam logic [11:0] REG_LEVEL_CYCLES = 12'h090;
  localparam logic [11:0] REG_PROBES = 12'h094;

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam int ALPHA_RESET = 14;
  localparam int BETA_RESET = 24;
  localparam logic [31:0] REMOTE_EDGES_RESET = 32'hFFFF_FFFF;

  // COMMANDS
  localparam int CMD_CLEAR = 1;
  localparam int CMD_SEED = 2;
  localparam int CMD_START = 3;
  localparam int CMD_SWAP = 4;
  localparam int CMD_DRAIN = 5;

  // STATUS BITS
  localparam int ST_BUSY = 0;
  localparam int ST_CLEAR_DONE = 1;
  localparam int ST_SEED_DONE = 2;
  localparam int ST_LEVEL_DONE = 3;
  localparam int ST_SWAP_DONE = 4;
  localparam int ST_DRAIN_DONE = 5;
  localparam int ST_DEPTH_ERROR = 6;
  localparam int ST_COMMAND_ERROR = 7;
  localparam int ST_REMOTE_ERROR = 8;
  localparam int ST_DIRECTION = 9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int DIR_AUTO = 0;
  localparam int DIR_TOP_DOWN = 1;
  localparam int DIR_BOTTOM_UP = 2;

  // MEMORY REGIONS
  localparam int REGION_OUT_HEAD = 0;
  localparam int REGION_OUT_OFFSET = 1;
  localparam int REGION_OUT_EDGE = 2;
  localparam int REGION_IN_HEAD = 3;
  localparam int REGION_IN_OFFSET = 4;
  localparam int REGION_IN_EDGE = 5;
  localparam int REGION_REMOTE_OFFSET = 6;
  localparam int REGION_REMOTE_EDGE = 7;
  localparam int REGIONS = 8;
  localparam int PAGE_BEATS = 64;          // whole edge pages may run this far past an array's end

  localparam logic [31:0] EMPTY_SLOT = 32'hFFFF_FFFF;

  // RUN CONTEXT
  string test_name = "none";
  int unsigned run_seed;
  longint unsigned cycle;
  int errors;
  int error_lines = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR test=%s seed=%0d cycle=%0d: %s", test_name, run_seed, cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE test=%s seed=%0d cycle=%0d: %s", test_name, run_seed, cycle, text);
  endfunction

  function automatic logic [63:0] message(logic [22:0] target, logic [22:0] parent, logic [15:0] depth);
    return {2'b00, depth, parent, target};
  endfunction

  // RANDOM NUMBERS
  // A generator of our own gives both simulators the same graphs.
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  function automatic void shuffle(Rng rng, ref logic [63:0] list[$]);
    logic [63:0] keep;
    int other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other = rng.below(i + 1);
      keep = list[i];
      list[i] = list[other];
      list[other] = keep;
    end
  endfunction

  // GRAPH AND REFERENCE SEARCH
  // Vertices are numbered compactly: the tile's own shard indices first, then each peer tile's.
  class Graph;
    int tile;
    int count;
    int peers;
    int peer_tile[];
    int peer_count;
    int total;
    bit directed;

    int arc_from[];
    int arc_to[];
    int arcs;

    int start[];
    int target[];

    int out_start[];
    int out_edge[];
    int in_start[];
    int in_edge[];
    int remote_start[];
    int remote_edge[];
    int local_edges;
    int remote_edges;

    int root;
    int depth[];
    int order[];
    int level_start[];
    int levels;
    int local_at[];
    int reached;
    int local_reached;

    logic [31:0] base[REGIONS];
    int first_vertex;

    // One vertex may carry long_extra more out-edges in memory than the reference holds, all to long_fill
    // and placed after its own, so that its range reaches offsets no real array of this bench could fill.
    int long_vertex = -1;
    int long_extra;
    int long_fill;

    function new(int tile, int count, int peers, int peer_count, bit directed);
      this.tile = tile;
      this.count = count;
      this.peers = peers;
      this.peer_count = peers > 0 ? peer_count : 0;
      this.directed = directed;
      total = count + this.peers * this.peer_count;
      peer_tile = new[peers];
      for (int k = 0; k < peers; k++) begin
        peer_tile[k] = (tile + 7 * (k + 1)) % 64;
      end
      arc_from = new[1024];
      arc_to = new[1024];
      arcs = 0;
    endfunction

    // VERTEX NAMES
    function logic [22:0] vertex_id(int vertex);
      int unsigned shard;
      int peer;
      if (vertex < count) begin
        return {tile[5:0], vertex[16:0]};
      end
      peer = (vertex - count) / peer_count;
      shard = (vertex - count) % peer_count;
      return {peer_tile[peer][5:0], shard[16:0]};
    endfunction

    function int compact(logic [22:0] id);
      int shard;
      shard = int'(id[16:0]);
      if (int'(id[22:17]) == tile) begin
        return shard < count ? shard : -1;
      end
      for (int k = 0; k < peers; k++) begin
        if (int'(id[22:17]) == peer_tile[k]) begin
          return shard < peer_count ? count + k * peer_count + shard : -1;
        end
      end
      return -1;
    endfunction

    function logic [31:0] vertex_word(int vertex);
      return {9'd0, vertex_id(vertex)};
    endfunction

    // CONSTRUCTION
    function void reserve(int size);
      if (size > arc_from.size()) begin
        arc_from = new[size](arc_from);
        arc_to = new[size](arc_to);
      end
    endfunction

    function void arc(int from, int to);
      if (arcs == arc_from.size()) begin
        reserve(2 * arcs);
      end
      arc_from[arcs] = from;
      arc_to[arcs] = to;
      arcs++;
    endfunction

    function void link(int a, int b);
      arc(a, b);
      arc(b, a);
    endfunction

    function int peer_vertex(int peer, int shard);
      return count + peer * peer_count + shard;
    endfunction

    // Uniform random arcs: local ones among the tile's vertices, remote ones to and from peer vertices,
    // and the peers' own arcs among themselves. An undirected graph gets each edge both ways.
    function void random_arcs(Rng rng, int local_count, int remote_count, int peer_arcs);
      int a;
      int b;
      reserve(arcs + 2 * (local_count + remote_count + peer_arcs) + 16);
      for (int i = 0; i < local_count; i++) begin
        a = rng.below(count);
        b = rng.below(count - 1);
        if (b >= a) begin
          b++;
        end
        if (directed) begin
          arc(a, b);
        end else begin
          link(a, b);
        end
      end
      if (peers == 0) begin
        return;
      end
      for (int i = 0; i < remote_count; i++) begin
        a = rng.below(count);
        b = count + rng.below(peers * peer_count);
        if (!directed) begin
          link(a, b);
        end else if (rng.percent(50)) begin
          arc(a, b);
        end else begin
          arc(b, a);
        end
      end
      for (int i = 0; i < peer_arcs; i++) begin
        a = count + rng.below(peers * peer_count);
        b = count + rng.below(peers * peer_count);
        if (a == b) begin
          continue;
        end
        if (directed) begin
          arc(a, b);
        end else begin
          link(a, b);
        end
      end
    endfunction

    function void build();
      int cursor[];
      int local_cursor;
      int remote_cursor;
      start = new[total + 1];
      foreach (start[i]) begin
        start[i] = 0;
      end
      for (int i = 0; i < arcs; i++) begin
        start[arc_from[i] + 1]++;
      end
      for (int i = 0; i < total; i++) begin
        start[i + 1] += start[i];
      end
      target = new[arcs];
      cursor = new[total];
      for (int i = 0; i < total; i++) begin
        cursor[i] = start[i];
      end
      for (int i = 0; i < arcs; i++) begin
        target[cursor[arc_from[i]]] = arc_to[i];
        cursor[arc_from[i]]++;
      end

      // local out and remote arrays of the tile
      out_start = new[count + 1];
      remote_start = new[count + 1];
      local_edges = 0;
      remote_edges = 0;
      for (int v = 0; v < count; v++) begin
        for (int e = start[v]; e < start[v + 1]; e++) begin
          if (target[e] < count) begin
            local_edges++;
          end else begin
            remote_edges++;
          end
        end
      end
      out_edge = new[local_edges];
      remote_edge = new[remote_edges];
      local_cursor = 0;
      remote_cursor = 0;
      for (int v = 0; v < count; v++) begin
        out_start[v] = local_cursor;
        remote_start[v] = remote_cursor;
        for (int e = start[v]; e < start[v + 1]; e++) begin
          if (target[e] < count) begin
            out_edge[local_cursor] = target[e];
            local_cursor++;
          end else begin
            remote_edge[remote_cursor] = target[e];
            remote_cursor++;
          end
        end
      end
      out_start[count] = local_cursor;
      remote_start[count] = remote_cursor;

      // local in arrays, only for a directed graph
      if (directed) begin
        in_start = new[count + 1];
        foreach (in_start[i]) begin
          in_start[i] = 0;
        end
        for (int i = 0; i < arcs; i++) begin
          if (arc_from[i] < count && arc_to[i] < count) begin
            in_start[arc_to[i] + 1]++;
          end
        end
        for (int i = 0; i < count; i++) begin
          in_start[i + 1] += in_start[i];
        end
        in_edge = new[in_start[count]];
        for (int i = 0; i < count; i++) begin
          cursor[i] = in_start[i];
        end
        for (int i = 0; i < arcs; i++) begin
          if (arc_from[i] < count && arc_to[i] < count) begin
            in_edge[cursor[arc_to[i]]] = arc_from[i];
            cursor[arc_to[i]]++;
          end
        end
      end else begin
        in_start = out_start;
        in_edge = out_edge;
      end
      arc_from.delete();
      arc_to.delete();
    endfunction

    function bit has_arc(int from, int to);
      for (int e = start[from]; e < start[from + 1]; e++) begin
        if (target[e] == to) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int local_degree(int v);
      return out_start[v + 1] - out_start[v];
    endfunction

    function int in_degree(int v);
      return in_start[v + 1] - in_start[v];
    endfunction

    // REFERENCE SEARCH
    function void search(int root);
      int head;
      int tail;
      int v;
      int u;
      this.root = root;
      depth = new[total];
      order = new[total];
      foreach (depth[i]) begin
        depth[i] = -1;
      end
      head = 0;
      tail = 0;
      depth[root] = 0;
      order[tail] = root;
      tail++;
      while (head < tail) begin
        v = order[head];
        head++;
        for (int e = start[v]; e < start[v + 1]; e++) begin
          u = target[e];
          if (depth[u] < 0) begin
            depth[u] = depth[v] + 1;
            order[tail] = u;
            tail++;
          end
        end
      end
      reached = tail;
      levels = depth[order[tail - 1]] + 1;
      level_start = new[levels + 2];
      local_at = new[levels + 2];
      foreach (local_at[i]) begin
        local_at[i] = 0;
      end
      local_reached = 0;
      for (int i = 0, d = -1; i < tail; i++) begin
        while (d < depth[order[i]]) begin
          d++;
          level_start[d] = i;
        end
        if (order[i] < count) begin
          local_at[depth[order[i]]]++;
          local_reached++;
        end
      end
      level_start[levels] = tail;
      level_start[levels + 1] = tail;
    endfunction

    function int frontier_size(int level);
      if (level >= levels) begin
        return 0;
      end
      return level_start[level + 1] - level_start[level];
    endfunction

    function longint frontier_degree(int level);
      longint sum;
      int v;
      sum = 0;
      for (int i = level_start[level]; i < level_start[level + 1]; i++) begin
        v = order[i];
        if (v < count) begin
          sum += local_degree(v);
        end
      end
      return sum;
    endfunction

    // Messages that the tile sends in a whole search: one for every remote edge of a local vertex it reaches.
    function int remote_messages();
      int sum;
      sum = 0;
      for (int v = 0; v < count; v++) begin
        if (depth[v] >= 0) begin
          sum += remote_start[v + 1] - remote_start[v];
        end
      end
      return sum;
    endfunction

    // Messages that the peer tiles send in level L: one for every arc from a peer vertex at depth L into the tile.
    function void peer_messages(int level, int message_depth, ref logic [63:0] list[$]);
      int v;
      list.delete();
      if (level >= levels) begin
        return;
      end
      for (int i = level_start[level]; i < level_start[level + 1]; i++) begin
        v = order[i];
        if (v < count) begin
          continue;
        end
        for (int e = start[v]; e < start[v + 1]; e++) begin
          if (target[e] < count) begin
            list.push_back(message(vertex_id(target[e]), vertex_id(v), message_depth[15:0]));
          end
        end
      end
    endfunction

    // MEMORY IMAGE
    function void place(Rng rng);
      for (int r = 0; r < REGIONS; r++) begin
        if (long_vertex >= 0) begin
          base[r] = {1'b0, 4'(r + 1), 27'd0} + rng.below(32'h0010_0000);
        end else begin
          base[r] = {4'd0, 4'(r + 1), 24'd0} + rng.below(32'h0010_0000);
        end
      end
      if (!directed) begin
        base[REGION_IN_HEAD] = base[REGION_OUT_HEAD];
        base[REGION_IN_OFFSET] = base[REGION_OUT_OFFSET];
        base[REGION_IN_EDGE] = base[REGION_OUT_EDGE];
      end
    endfunction

    // Beats that may be read in each region: heads and offsets exactly, edges up to a page past the end.
    function int region_beats(int region);
      case (region)
        REGION_OUT_HEAD, REGION_IN_HEAD: return count;
        REGION_OUT_OFFSET, REGION_IN_OFFSET, REGION_REMOTE_OFFSET: return count / 8 + 1;
        REGION_OUT_EDGE: return (local_edges + (long_vertex >= 0 ? long_extra : 0) + 7) / 8 + PAGE_BEATS;
        REGION_IN_EDGE: return (in_start[count] + 7) / 8 + PAGE_BEATS;
        default: return (remote_edges + 7) / 8 + PAGE_BEATS;
      endcase
    endfunction

    function int region_of(logic [31:0] address, output int index);
      for (int r = 0; r < REGIONS; r++) begin
        if (address >= base[r] && address - base[r] < region_beats(r)) begin
          index = int'(address - base[r]);
          return r;
        end
      end
      index = 0;
      return -1;
    endfunction

    function logic [31:0] head_word(bit incoming, int v, int slot);
      int first;
      int last;
      first = incoming ? in_start[v] : out_start[v];
      last = incoming ? in_start[v + 1] : out_start[v + 1];
      if (first + slot >= last) begin
        return EMPTY_SLOT;
      end
      return vertex_word(incoming ? in_edge[first + slot] : out_edge[first + slot]);
    endfunction

    function logic [31:0] memory_word(int region, int word);
      int extra_start;
      if (long_vertex >= 0 && region == REGION_OUT_OFFSET && word <= count && word > long_vertex) begin
        return out_start[word] + long_extra;
      end
      if (long_vertex >= 0 && region == REGION_OUT_EDGE) begin
        extra_start = out_start[long_vertex + 1];
        if (word >= extra_start && word < extra_start + long_extra) begin
          return vertex_word(long_fill);
        end
        if (word >= extra_start + long_extra) begin
          word -= long_extra;
        end
      end
      case (region)
        REGION_OUT_OFFSET: return word <= count ? out_start[word] : EMPTY_SLOT;
        REGION_IN_OFFSET: return word <= count ? in_start[word] : EMPTY_SLOT;
        REGION_REMOTE_OFFSET: return word <= count ? remote_start[word] : EMPTY_SLOT;
        REGION_OUT_EDGE: return word < local_edges ? vertex_word(out_edge[word]) : EMPTY_SLOT;
        REGION_IN_EDGE: return word < in_start[count] ? vertex_word(in_edge[word]) : EMPTY_SLOT;
        default: return word < remote_edges ? vertex_word(remote_edge[word]) : EMPTY_SLOT;
      endcase
    endfunction

    function logic [255:0] beat(int region, int index);
      logic [255:0] data;
      for (int k = 0; k < 8; k++) begin
        if (region == REGION_OUT_HEAD || region == REGION_IN_HEAD) begin
          data[32 * k +: 32] = head_word(region == REGION_IN_HEAD, index, k);
        end else begin
          data[32 * k +: 32] = memory_word(region, 8 * index + k);
        end
      end
      return data;
    endfunction
  endclass

  // DIRECTION CHOICE
  // The tile's rule in 8.8 fixed point, beside the same rule in exact fractions. Where the two
  // disagree the rounding decides, and the bench takes either answer.
  class Density;
    longint edges;
    longint vertices;
    longint alpha;
    longint beta;
    longint degree_fixed;
    longint spent_fixed;
    longint spent_exact;
    longint estimate_fixed;
    longint estimate_exact;

    function new(longint edges, longint vertices, longint alpha, longint beta);
      this.edges = edges;
      this.vertices = vertices;
      this.alpha = alpha;
      this.beta = beta;
      degree_fixed = (edges << 8) / vertices;
      spent_fixed = 0;
      spent_exact = 0;
    endfunction

    function void seed(longint found);
      estimate_fixed = found * degree_fixed;
      estimate_exact = found * edges;
    endfunction

    // Called at the swap that ends a level; spent sums are kept scaled by 256 (fixed) and by N (exact).
    function bit next(bit ran_bottom_up, longint frontier_degree, longint found, output bit ambiguous,
                      output longint unvisited_fixed);
      longint frontier_fixed;
      longint frontier_exact;
      longint unvisited_exact;
      bit fixed_choice;
      bit exact_choice;
      if (!ran_bottom_up) begin
        spent_fixed += frontier_degree << 8;
        spent_exact += frontier_degree * vertices;
      end else begin
        spent_fixed += estimate_fixed;
        spent_exact += estimate_exact;
      end
      frontier_fixed = found * degree_fixed;
      frontier_exact = found * edges;
      unvisited_fixed = (edges << 8) - spent_fixed - frontier_fixed;
      unvisited_exact = edges * vertices - spent_exact - frontier_exact;
      if (!ran_bottom_up) begin
        fixed_choice = frontier_fixed * alpha > unvisited_fixed;
        exact_choice = frontier_exact * alpha > unvisited_exact;
      end else begin
        fixed_choice = !(found * beta < vertices);
        exact_choice = fixed_choice;
      end
      estimate_fixed = frontier_fixed;
      estimate_exact = frontier_exact;
      ambiguous = fixed_choice != exact_choice;
      return fixed_choice;
    endfunction
  endclass

  // GRAPH MAKERS
  // Remote edges are a share of all the tile's out-edges; a directed graph points half of them inward.
  function automatic Graph random_graph(Rng rng, int tile, int count, int degree, bit directed, int peers,
                                        int peer_count, int remote_pct, int peer_degree);
    Graph graph;
    int local_count;
    int remote_count;
    int peer_arcs;
    graph = new(tile, count, peers, peer_count, directed);
    local_count = directed ? count * degree : count * degree / 2;
    remote_count = peers == 0 ? 0 : int'(longint'(count) * degree * remote_pct / (100 - remote_pct));
    if (directed) begin
      remote_count = 2 * remote_count;
    end
    peer_arcs = directed ? peers * peer_count * peer_degree : peers * peer_count * peer_degree / 2;
    graph.random_arcs(rng, local_count, remote_count, peer_arcs);
    graph.build();
    return graph;
  endfunction

  // The workload: this tile and two peer tiles with the same local degree. Peer 0 holds the root in an
  // eighth of its shard and reaches the others through a few edges. Peer 1 is a tile like this one and takes
  // the rest of the remote edges, so the traffic between the two runs level by level as it does between the
  // many tiles that are not the root's.
  function automatic Graph workload_graph(Rng rng, int tile, int count, int degree, int remote_pct,
                                          int root_share);
    Graph graph;
    int remote;
    int size;
    int a;
    int b;
    graph = new(tile, count, 2, count, 0);
    remote = int'(longint'(count) * degree * remote_pct / (100 - remote_pct));
    graph.reserve(5 * count * degree / 2 + 4 * remote + 16);
    for (int part = 0; part < 3; part++) begin
      size = part == 1 ? count / 8 : count;
      for (int i = 0; i < size * degree / 2; i++) begin
        a = part * count + rng.below(size);
        b = part * count + rng.below(size - 1);
        if (b >= a) begin
          b++;
        end
        graph.link(a, b);
      end
    end
    for (int i = 0; i < remote; i++) begin
      a = rng.below(count);
      b = rng.below(count);
      if (rng.below(1000) < root_share) begin
        graph.link(a, count + b % (count / 8));
        graph.link(2 * count + rng.below(count), count + rng.below(count / 8));
      end else begin
        graph.link(a, 2 * count + b);
      end
    end
    graph.build();
    return graph;
  endfunction

  // Layers of given sizes in random shard order: every vertex of layer i has an arc from layer i - 1,
  // extra arcs stay within a layer or reach the next one or go back, so the layer is the depth.
  function automatic Graph layered_graph(Rng rng, int tile, int sizes[$], int unreachable, int extra_pct,
                                         bit directed, bit root_zero);
    Graph graph;
    int count;
    int order[];
    int first[];
    int swap_with;
    int keep;
    int v;
    int from;
    count = unreachable;
    foreach (sizes[i]) begin
      count += sizes[i];
    end
    graph = new(tile, count, 0, 0, directed);
    order = new[count];
    foreach (order[i]) begin
      order[i] = i;
    end
    for (int i = count - 1; i > (root_zero ? 1 : 0); i--) begin
      swap_with = (root_zero ? 1 : 0) + rng.below(i - (root_zero ? 1 : 0) + 1);
      keep = order[i];
      order[i] = order[swap_with];
      order[swap_with] = keep;
    end
    first = new[sizes.size() + 1];
    first[0] = 0;
    foreach (sizes[i]) begin
      first[i + 1] = first[i] + sizes[i];
    end
    for (int layer = 1; layer < sizes.size(); layer++) begin
      for (int i = first[layer]; i < first[layer + 1]; i++) begin
        v = order[i];
        from = order[first[layer - 1] + rng.below(sizes[layer - 1])];
        if (directed) begin
          graph.arc(from, v);
        end else begin
          graph.link(from, v);
        end
        while (rng.percent(extra_pct)) begin
          if (rng.percent(50)) begin
            from = order[first[layer - 1] + rng.below(sizes[layer - 1])];
          end else begin
            from = order[first[layer] + rng.below(sizes[layer])];
          end
          if (from == v) begin
            continue;
          end
          if (directed) begin
            graph.arc(from, v);
            if (rng.percent(50)) begin
              graph.arc(v, order[rng.below(first[layer] + 1)]);
            end
          end else begin
            graph.link(from, v);
          end
        end
      end
    end
    for (int i = first[sizes.size()]; i < count; i++) begin
      v = order[i];
      if (directed) begin
        from = order[rng.below(count)];
        if (from != v) begin
          graph.arc(v, from);
        end
      end else if (unreachable > 1) begin
        from = order[first[sizes.size()] + rng.below(unreachable)];
        if (from != v) begin
          graph.link(v, from);
        end
      end
    end
    graph.build();
    graph.first_vertex = order[0];
    return graph;
  endfunction

  // Vertices 0 to hubs - 1 carry the given numbers of remote edges to one peer, in that order, and the
  // root 0 links to the others, so that their remote ranges follow each other in one batch of level 1.
  // No other vertex has a remote edge, so each range starts where the one before it ends.
  function automatic Graph hub_graph(Rng rng, int tile, int count, int degree, int remote_degrees[$]);
    Graph graph;
    graph = new(tile, count, 1, 1024, 0);
    graph.random_arcs(rng, count * degree / 2, 0, 0);
    for (int h = 1; h < remote_degrees.size(); h++) begin
      graph.link(0, h);
    end
    foreach (remote_degrees[h]) begin
      for (int i = 0; i < remote_degrees[h]; i++) begin
        graph.link(h, graph.peer_vertex(0, rng.below(1024)));
      end
    end
    graph.build();
    graph.first_vertex = 0;
    return graph;
  endfunction

  // Hubs in level 1 whose out-edges each cover one bitmap word of one bank, 64 vertices with shard indices
  // 512w + 8i + bank, so that the bank decides long runs of VISITs to one word. Each hub also reaches a few
  // vertices of the word before its own, which are then visited twice in one level.
  function automatic Graph word_graph(Rng rng, int tile, int bank, int words, int shared);
    Graph graph;
    int hub;
    graph = new(tile, 512 * words + 512, 0, 0, 0);
    for (int w = 0; w < words; w++) begin
      hub = 512 * words + 8 * w + (bank + 1) % 8;
      graph.link(graph.count - 8, hub);
      for (int i = 0; i < 64; i++) begin
        graph.link(hub, 512 * w + 8 * i + bank);
      end
      for (int i = 0; i < shared && w > 0; i++) begin
        graph.link(hub, 512 * (w - 1) + 8 * rng.below(64) + bank);
      end
    end
    graph.build();
    graph.first_vertex = graph.count - 8;
    return graph;
  endfunction

  // Level 2 lies in one bank and every in-neighbor of it in other banks, so in a bottom-up level 1 that
  // bank gets claims and no CHECK, after its own scan has finished.
  function automatic Graph claim_graph(Rng rng, int tile, int bank, int frontier, int found);
    Graph graph;
    int source[];
    int v;
    graph = new(tile, 1024, 0, 0, 0);
    source = new[frontier];
    for (int i = 0; i < frontier; i++) begin
      source[i] = 8 * (1 + i) + (bank + 1 + i % 7) % 8;
      graph.link(0, source[i]);
    end
    for (int i = 0; i < found; i++) begin
      v = 8 * (1 + rng.below(graph.count / 8 - 1)) + bank;
      for (int k = rng.range(1, 3); k > 0; k--) begin
        graph.link(source[rng.below(frontier)], v);
      end
    end
    graph.build();
    graph.first_vertex = 0;
    return graph;
  endfunction

  // SEARCH PLAN
  class SearchPlan;
    int root;
    int dir_ctrl;
    int level_offset;
    int alpha;
    int beta;
    int early_swap_pct;       // share of a level's peer messages offered during the SWAP before it
    int early_start_pct;      // share offered between swap done and START
    bit late_message;         // one message held back until level done, with records held
    bit late_all;             // every message after START held back until level done
    bit late_unheld;          // the held-back message goes with the record port open, its record before any SWAP
    bit empty_level;          // a bottom-up START with an empty frontier between CLEAR and SEED
    int hold_level;           // first level whose records are held for hold_cycles after START, -1 for none
    int hold_cycles;
    int hold_seed_cycles;     // cycles the record port is held from SEED, 0 for none
    bit check_probes;
    int drain_level;          // level that is drained, -1 for none
    int drain_swap_level;     // level whose SWAP is cut short by DRAIN, -1 for none
    bit clear_at_drain;       // CLEAR issued as soon as drain done is read
    int reset_level;          // level in which rst_n is asserted, -1 for none
    bit reset_with_axi;
    bit drain_before_reset;
    int axi_reset_level;      // level in which axi_rst_n alone is asserted, -1 for none
    bit keep_remote_edges;    // REMOTE_EDGES is left as it is, not written with the graph's count
    bit measure;
    bit verbose;
    bit eager;                // SWAP and START issued as soon as the done bit before them is read
    int hammer_level;         // first level whose SWAP is written while busy until taken, -1 for none
    bit clear_after;          // CLEAR issued as soon as the last swap done is read
    bit cleared;              // the search before issued CLEAR, so only clear done is awaited

    function new();
      alpha = ALPHA_RESET;
      beta = BETA_RESET;
      drain_level = -1;
      drain_swap_level = -1;
      reset_level = -1;
      axi_reset_level = -1;
      hold_level = -1;
      hammer_level = -1;
      check_probes = 1;
    endfunction
  endclass

  // REGISTER ACCESS
  class AxiAccess;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
    int command;                 // passed to the board once the write is taken, 0 for none
    longint unsigned not_before; // clk cycle before which the address is not offered
    bit offered;
    longint unsigned offer_cycle;
    bit done;
    bit dropped;
    logic [1:0] response;
    logic [31:0] read_data;
    longint unsigned address_cycle;
    longint unsigned data_cycle;
    longint unsigned response_cycle;
    int records_passed;          // records seen when a command write was taken
  endclass

  // ROUTER SETTINGS AND SHARED STATE
  int page_req_ready_pct = 100;
  int rsp_valid_pct = 100;
  int rec_ready_pct = 100;
  int rout_ready_pct = 100;
  int rin_valid_pct = 100;
  int latency_min = 20;
  int latency_max = 20;
  int burst_stall_pct = 0;                 // chance per beat of starting a stall of up to 32 cycles
  bit hold_records;

  logic [63:0] remote_in_queue[$];
  longint unsigned remote_in_accepted;
  longint unsigned remote_out_received;
  longint unsigned page_requests;
  longint unsigned page_beats;
  int outstanding_beats;
  longint unsigned record_beats;
  longint unsigned remote_in_waits;        // cycles with a message offered and not taken
  longint unsigned response_waits;         // cycles with a beat offered and not taken
  longint unsigned rin_accept_cycles[$];   // cycles of the messages taken since the last SWAP was issued

  // No page request, record or remote message may leave the tile from a CLEAR, SEED or SWAP seen done
  // until the next COMMAND write is taken, because nothing runs then and messages wait undecided.
  bit quiet_expected;
  string quiet_after;

  // SCOREBOARD
  class Board;
    Graph graph;
    int level_offset;
    int record_level;          // reference depth that records may carry now
    bit search_live;
    bit recorded[];
    int records_at[];
    int records;
    int partial_beats;

    int started;               // LEVEL of the last START, -1 for none
    int pending_level;         // LEVEL that the next START runs
    bit port_closed;
    bit level_open;
    bit draining;
    bit drained;

    int expected_out[longint];
    int expected_out_count;
    int out_received;
    int out_total;             // sent since CLEAR, as REMOTE_SENT counts
    int in_total;              // taken since CLEAR
    int in_accepted;           // taken since START, with those that waited for it
    int in_stale;
    int in_drained;
    int early_taken;           // taken before they can be decided: at most the port's queue of two
    logic [31:0] remote_edges; // REMOTE_EDGES as written, all ones after rst_n
    bit remote_none;           // REMOTE_EDGES was 0 at the last START
    longint unsigned current_taken[$];  // cycles of the messages of the running level taken since START

    function new();
      started = -1;
      port_closed = 1;
    endfunction

    function void begin_search(Graph graph, int level_offset);
      this.graph = graph;
      this.level_offset = level_offset;
      recorded = new[graph.count];
      foreach (recorded[i]) begin
        recorded[i] = 0;
      end
      records_at = new[graph.levels + 2];
      foreach (records_at[i]) begin
        records_at[i] = 0;
      end
      records = 0;
      partial_beats = 0;
      record_level = 0;
      search_live = 1;
      draining = 0;
      drained = 0;
      level_open = 0;
      expected_out.delete();
      expected_out_count = 0;
    endfunction

    function int hardware_depth(int reference);
      return reference == 0 ? 0 : reference + level_offset;
    endfunction

    function void prepare_level(int level);
      int v;
      longint key;
      expected_out.delete();
      expected_out_count = 0;
      out_received = 0;
      record_level = level + 1;
      if (level >= graph.levels) begin
        return;
      end
      for (int i = graph.level_start[level]; i < graph.level_start[level + 1]; i++) begin
        v = graph.order[i];
        if (v >= graph.count) begin
          continue;
        end
        for (int e = graph.remote_start[v]; e < graph.remote_start[v + 1]; e++) begin
          key = {18'd0, graph.vertex_id(v), graph.vertex_id(graph.remote_edge[e])};
          if (expected_out.exists(key)) begin
            expected_out[key]++;
          end else begin
            expected_out[key] = 1;
          end
          expected_out_count++;
        end
      end
    endfunction

    function void on_command(int command);
      case (command)
        CMD_CLEAR: begin
          out_total = 0;
          in_total = 0;
          started = -1;
          port_closed = 1;
          draining = 0;
          drained = 0;
        end
        CMD_START: begin
          started = pending_level;
          remote_none = remote_edges == 0;
          port_closed = 0;
          level_open = 1;
          in_accepted = early_taken;
          in_stale = 0;
          current_taken.delete();
          in_drained = 0;
          early_taken = 0;
        end
        CMD_SWAP: port_closed = 1;
        CMD_DRAIN: draining = 1;
        default: ;
      endcase
    endfunction

    // Messages of the running level taken at or after a cycle: the most that can be decided after it.
    function int taken_since(longint unsigned from);
      int count;
      count = 0;
      foreach (current_taken[i]) begin
        if (current_taken[i] >= from) begin
          count++;
        end
      end
      return count;
    endfunction

    function void record_beat(logic [255:0] data);
      logic [63:0] slot;
      int used;
      used = int'(data[62]) + int'(data[126]) + int'(data[190]) + int'(data[254]);
      if (used == 0) begin
        fail($sformatf("record beat with no valid slot: %h", data));
      end
      if (used < 4) begin
        partial_beats++;
      end
      for (int k = 0; k < 4; k++) begin
        slot = data[64 * k +: 64];
        if (slot[62]) begin
          check_record(slot);
        end else if (slot != 0) begin
          fail($sformatf("record slot %0d has valid 0 but is not zero: %h", k, slot));
        end
      end
    endfunction

    function void check_record(logic [63:0] slot);
      logic [22:0] vertex;
      logic [22:0] parent;
      int record_depth;
      int v;
      int p;
      int reference;
      vertex = slot[22:0];
      parent = slot[45:23];
      record_depth = int'(slot[61:46]);
      if (slot[63]) begin
        fail($sformatf("record bit 63 set: %h", slot));
      end
      if (graph == null || !search_live || drained) begin
        fail($sformatf("record while no search runs: %h", slot));
        return;
      end
      if (int'(vertex[22:17]) != graph.tile) begin
        fail($sformatf("record for vertex %h of another tile", vertex));
        return;
      end
      v = graph.compact(vertex);
      if (v < 0) begin
        fail($sformatf("record for shard index %0d at or above VERTEX_COUNT %0d", vertex[16:0], graph.count));
        return;
      end
      reference = graph.depth[v];
      if (reference < 0) begin
        fail($sformatf("record for unreachable vertex %0d (depth %0d, parent %h)", v, record_depth, parent));
        return;
      end
      if (recorded[v]) begin
        fail($sformatf("second record for vertex %0d (depth %0d, parent %h)", v, record_depth, parent));
        return;
      end
      recorded[v] = 1;
      records++;
      records_at[reference]++;
      if (record_depth != hardware_depth(reference)) begin
        fail($sformatf("vertex %0d recorded at depth %0d, reference depth %0d", v, record_depth,
                       hardware_depth(reference)));
      end
      if (reference != record_level) begin
        fail($sformatf("record of vertex %0d (reference depth %0d) while depth %0d is being found", v,
                       reference, record_level));
      end
      if (reference == 0) begin
        if (parent != vertex) begin
          fail($sformatf("root %0d recorded with parent %h", v, parent));
        end
        return;
      end
      p = graph.compact(parent);
      if (p < 0) begin
        fail($sformatf("vertex %0d recorded with unknown parent %h", v, parent));
      end else if (graph.depth[p] != reference - 1) begin
        fail($sformatf("vertex %0d at depth %0d has parent %h at depth %0d", v, reference, parent, graph.depth[p]));
      end else if (!graph.has_arc(p, v)) begin
        fail($sformatf("vertex %0d recorded with parent %h, which has no edge to it", v, parent));
      end
    endfunction

    function void remote_out(logic [63:0] data);
      longint key;
      int message_depth;
      message_depth = int'(data[61:46]);
      out_received++;
      out_total++;
      if (data[63:62] != 0) begin
        fail($sformatf("remote message with bits [63:62] set: %h", data));
      end
      if (graph == null || (!level_open && !draining)) begin
        fail($sformatf("remote message sent while no level runs: %h", data));
        return;
      end
      if (message_depth != started + 1) begin
        fail($sformatf("remote message %h carries depth %0d in level %0d", data, message_depth, started));
      end
      key = {18'd0, data[45:0]};
      if (!expected_out.exists(key)) begin
        fail($sformatf("unexpected remote message %h (target %h, parent %h)", data, data[22:0], data[45:23]));
        return;
      end
      expected_out[key]--;
      expected_out_count--;
      if (expected_out[key] == 0) begin
        expected_out.delete(key);
      end
    endfunction

    function void remote_in(logic [63:0] data);
      int message_depth;
      message_depth = int'(data[61:46]);
      in_accepted++;
      in_total++;
      if (draining) begin
        in_drained++;
        return;
      end
      if (port_closed || message_depth > started + 1) begin
        early_taken++;
        if (early_taken > 2) begin
          fail($sformatf("remote message %h of depth %0d is the %0dth taken in level %0d (port closed %b) before it can be decided",
                         data, message_depth, early_taken, started, port_closed));
        end
      end else if (message_depth <= started) begin
        in_stale++;
      end else begin
        current_taken.push_back(cycle);
      end
    endfunction
  endclass

  Board board = new();

endpackage
