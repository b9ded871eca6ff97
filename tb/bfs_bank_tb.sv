`timescale 1ns/1ps

module bfs_bank_tb;

  import bfs_pkg::*;
  import bank_model::*;

  localparam int PROBE_CREDITS = 8;
  localparam int RECORD_CREDITS = 4;
  localparam int WORK_CREDITS = 4;
  localparam int RESET_CYCLES = 4;       // minimum length of rst_n
  localparam int WATCHDOG_CYCLES = 400000;

  // DESIGN PORTS
  logic                     clk;
  logic                     rst_n;
  logic                     prb_valid;
  logic [PROBE_W-1:0]       prb_data;
  logic                     prb_credit;
  logic                     clm_in_valid;
  logic                     clm_in_ready;
  logic [CLAIM_IN_W-1:0]    clm_in_data;
  logic                     clm_out_valid;
  logic                     clm_out_ready;
  logic [CLAIM_OUT_W-1:0]   clm_out_data;
  logic                     rcd_valid;
  logic [BANK_RECORD_W-1:0] rcd_data;
  logic                     rcd_credit;
  logic                     wrk_valid;
  logic [WORK_W-1:0]        wrk_data;
  logic                     wrk_credit;
  logic                     ctl_cmd_valid;
  logic [CMD_W-1:0]         ctl_cmd;
  logic [VERTEX_W-1:0]      ctl_arg;
  logic [DEPTH_W-1:0]       ctl_depth;
  logic                     sts_idle;
  logic                     sts_done;
  logic [LOCAL_W:0]         sts_found;
  logic                     scan_en;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  // The pending table depth is changed only from the command line, so the default build keeps the design's own.
`ifdef BANK_PENDING_DEPTH
  bfs_bank #(.PENDING_DEPTH(`BANK_PENDING_DEPTH)) dut (
`else
  bfs_bank dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .prb_valid    (prb_valid),
    .prb_data     (prb_data),
    .prb_credit   (prb_credit),
    .clm_in_valid (clm_in_valid),
    .clm_in_ready (clm_in_ready),
    .clm_in_data  (clm_in_data),
    .clm_out_valid(clm_out_valid),
    .clm_out_ready(clm_out_ready),
    .clm_out_data (clm_out_data),
    .rcd_valid    (rcd_valid),
    .rcd_data     (rcd_data),
    .rcd_credit   (rcd_credit),
    .wrk_valid    (wrk_valid),
    .wrk_data     (wrk_data),
    .wrk_credit   (wrk_credit),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd      (ctl_cmd),
    .ctl_arg      (ctl_arg),
    .ctl_depth    (ctl_depth),
    .sts_idle     (sts_idle),
    .sts_done     (sts_done),
    .sts_found    (sts_found),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          errors;

  BankReference model;
  Random       stimulus;
  Random       pace;

  // INPUT SCRIPTS
  // An entry with valid 0 is one idle cycle of that input.
  typedef struct packed {
    logic               valid;
    logic [PROBE_W-1:0] data;
  } probe_item_t;

  typedef struct packed {
    logic                  valid;
    logic [CLAIM_IN_W-1:0] data;
  } claim_item_t;

  probe_item_t probe_script [$];
  claim_item_t claim_script [$];

  // OUTPUT PACING, per mille of cycles
  int unsigned record_pace;
  int unsigned work_pace;
  int unsigned claim_ready_pace;
  bit          loopback;               // claims of u in bank 0 return as clm_in

  // AGENT STATE
  int unsigned cycle;
  int          reset_left;
  bit          reset_low_before;
  bit          started;
  int          probe_credits;
  int unsigned probes_sent;
  int unsigned probes_sent_at [8];
  int unsigned probe_credits_seen;
  int unsigned records_seen;
  int unsigned record_credits_given;
  int unsigned records_owed_credit;
  int unsigned words_seen;
  int unsigned work_credits_given;
  int unsigned words_owed_credit;
  int unsigned claims_accepted;
  int unsigned claims_out;
  bit          claim_out_waiting;
  logic [CLAIM_OUT_W-1:0] claim_out_held;
  bit          command_request;
  logic [CMD_W-1:0]    command_code;
  logic [VERTEX_W-1:0] command_arg;
  bit          command_running;
  logic [CMD_W-1:0]    command_current;
  int unsigned command_cycle;
  bit          scan_exact;
  int unsigned scan_index;
  logic [LOCAL_W:0] found_before;
  int unsigned last_input;             // last cycle with a probe, an accepted claim or a command

  // CHECKS
  function automatic void finish_fail();
    $display("BENCH FAIL test %s seed %0d: %0d errors", test_name, seed, errors);
    $fatal(1, "bank testbench failed");
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d test %s seed %0d: %s", cycle, test_name, seed, message);
    if (errors >= 5) begin
      finish_fail();
    end
  endfunction

  // CLOCK
  initial begin
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // PORT AGENT
  // Samples the cycle that just ended and drives the next one, as the crossbar and record packer would.
  always @(posedge clk) begin
    probe_item_t probe;
    claim_item_t claim;
    logic [CLAIM_OUT_W-1:0] returned;
    logic [CLAIM_IN_W-1:0] loop_claim;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_fail();
    end

    // MONITOR, RESET
    if (rst_n === 1'b0) begin
      if (reset_low_before) begin
        if (prb_credit !== 1'b0 || clm_in_ready !== 1'b0 || clm_out_valid !== 1'b0 || rcd_valid !== 1'b0
            || wrk_valid !== 1'b0 || sts_done !== 1'b0 || sts_found !== '0) begin
          fail($sformatf("in reset: credit %b clm_in_ready %b clm_out_valid %b rcd_valid %b wrk_valid %b done %b found %0d",
                         prb_credit, clm_in_ready, clm_out_valid, rcd_valid, wrk_valid, sts_done, sts_found));
        end
      end
      reset_low_before = 1;
      started = 1;
      probe_credits = PROBE_CREDITS;
      probes_sent = 0;
      probe_credits_seen = 0;
      for (int i = 0; i < 8; i++) begin
        probes_sent_at[i] = 0;
      end
      records_seen = 0;
      record_credits_given = 0;
      records_owed_credit = 0;
      words_seen = 0;
      work_credits_given = 0;
      words_owed_credit = 0;
      claim_out_waiting = 0;
      command_running = 0;
      found_before = '0;
      last_input = cycle;
    end else if (started) begin
      reset_low_before = 0;

      if ($isunknown({prb_credit, clm_in_ready, clm_out_valid, rcd_valid, wrk_valid, sts_idle, sts_done})) begin
        fail($sformatf("control output unknown: credit %b clm_in_ready %b clm_out_valid %b rcd_valid %b wrk_valid %b idle %b done %b",
                       prb_credit, clm_in_ready, clm_out_valid, rcd_valid, wrk_valid, sts_idle, sts_done));
      end

      // probe credits
      if (prb_credit) begin
        probe_credits++;
        probe_credits_seen++;
        if (probe_credits > PROBE_CREDITS) begin
          fail("probe credit returned for no probe");
          probe_credits = PROBE_CREDITS;
        end
      end

      // claims in
      if (prb_valid || ctl_cmd_valid) begin
        last_input = cycle;
      end
      if (clm_in_valid && clm_in_ready) begin
        last_input = cycle;
        model.claim_in(int'(clm_in_data[CLAIM_IN_U_LSB +: LOCAL_W]), clm_in_data[CLAIM_IN_PARENT_LSB +: VERTEX_W], ctl_depth);
        claims_accepted++;
      end

      // claims out
      if (clm_out_valid) begin
        if (claim_out_waiting && clm_out_data !== claim_out_held) begin
          fail($sformatf("claim output changed from %h to %h before ready", claim_out_held, clm_out_data));
        end
        if (clm_out_ready) begin
          claim_out_waiting = 0;
          claims_out++;
          if (!model.claim_out(clm_out_data)) begin
            fail(model.last_error);
          end
          if (loopback && clm_out_data[CLAIM_OUT_U_LSB +: BANK_W] == '0) begin
            returned = clm_out_data;
            loop_claim = '0;
            loop_claim[CLAIM_IN_U_LSB +: LOCAL_W] = returned[CLAIM_OUT_U_LSB + BANK_W +: LOCAL_W];
            loop_claim[CLAIM_IN_PARENT_LSB +: VERTEX_W] = {returned[CLAIM_OUT_V_LSB +: LOCAL_W], BANK_W'(0)};
            claim_script.push_back({1'b1, loop_claim});
          end
        end else begin
          claim_out_waiting = 1;
          claim_out_held = clm_out_data;
        end
      end else if (claim_out_waiting) begin
        fail("claim output valid dropped before ready");
        claim_out_waiting = 0;
      end

      // records, with the credits of earlier cycles only
      if (rcd_valid) begin
        records_seen++;
        records_owed_credit++;
        if (records_seen > RECORD_CREDITS + record_credits_given) begin
          fail($sformatf("record %0d sent with only %0d credits returned", records_seen, record_credits_given));
        end
        if (!model.record(rcd_data)) begin
          fail(model.last_error);
        end
      end
      if (rcd_credit) begin
        record_credits_given++;
      end

      // scanned words
      if (wrk_valid) begin
        words_seen++;
        words_owed_credit++;
        if (words_seen > WORK_CREDITS + work_credits_given) begin
          fail($sformatf("scan word %0d sent with only %0d credits returned", words_seen, work_credits_given));
        end
        if (!command_running || command_current != CMD_SCAN) begin
          fail("scan word while no SCAN runs");
        end else if (scan_index >= WORDS) begin
          fail("more than 256 scan words");
        end else if (!model.work(wrk_data, scan_index, scan_exact)) begin
          fail(model.last_error);
        end
        scan_index++;
      end
      if (wrk_credit) begin
        work_credits_given++;
      end

      // command done
      if (sts_done) begin
        if (!command_running) begin
          fail("sts_done while no command runs");
        end else begin
          command_running = 0;
          if (command_current == CMD_SCAN && scan_index != WORDS) begin
            fail($sformatf("SCAN done after %0d of 256 words", scan_index));
          end
        end
      end

      // found count moves by at most one vertex a cycle
      if (!$isunknown(sts_found) && sts_found != found_before && sts_found != found_before + 1 && sts_found != '0) begin
        fail($sformatf("sts_found went from %0d to %0d in one cycle", found_before, sts_found));
      end
      found_before = sts_found;

      // idle
      if (sts_idle === 1'b1) begin
        if (rcd_valid || clm_out_valid) begin
          fail($sformatf("sts_idle with an output valid (record %b claim %b)", rcd_valid, clm_out_valid));
        end
        if (probe_credits_seen < probes_sent_at[(cycle + 5) % 8]) begin
          fail($sformatf("sts_idle while %0d probes sent three cycles ago have no credit back",
                         probes_sent_at[(cycle + 5) % 8] - probe_credits_seen));
        end
        if (cycle > last_input + 3 && (model.owed_count != 0 || model.claim_count != 0)) begin
          fail($sformatf("sts_idle while %0d records and %0d claims are owed", model.owed_count, model.claim_count));
        end
        if (command_running && cycle > command_cycle + 2) begin
          fail($sformatf("sts_idle while command %0d runs", command_current));
        end
      end
    end

    // DRIVE, RESET
    if (reset_left > 0) begin
      if (rst_n === 1'b1) begin
        probe_script.delete();
        claim_script.delete();
        model.reset();
      end
      reset_left--;
      rst_n <= 1'b0;
      prb_valid <= 1'b0;
      clm_in_valid <= 1'b0;
      clm_out_ready <= 1'b0;
      rcd_credit <= 1'b0;
      wrk_credit <= 1'b0;
      ctl_cmd_valid <= 1'b0;
      ctl_cmd <= CMD_NONE;
    end else if (started) begin
      rst_n <= 1'b1;

      // probes within the credits
      prb_valid <= 1'b0;
      if (probe_script.size() > 0) begin
        probe = probe_script[0];
        if (!probe.valid) begin
          void'(probe_script.pop_front());
        end else if (probe_credits > 0) begin
          void'(probe_script.pop_front());
          probe_credits--;
          probes_sent++;
          prb_valid <= 1'b1;
          prb_data <= probe.data;
          if (probe.data[PROBE_KIND] == KIND_VISIT) begin
            model.visit(int'(probe.data[PROBE_TARGET_LSB +: LOCAL_W]), probe.data[PROBE_SECOND_LSB +: VERTEX_W], ctl_depth);
          end else begin
            model.check(int'(probe.data[PROBE_TARGET_LSB +: LOCAL_W]), probe.data[PROBE_SECOND_LSB +: VERTEX_W]);
          end
        end
      end
      probes_sent_at[(cycle + 1) % 8] = probes_sent;

      // claims, held until ready
      if (!(clm_in_valid && !clm_in_ready)) begin
        clm_in_valid <= 1'b0;
        if (claim_script.size() > 0) begin
          claim = claim_script.pop_front();
          if (claim.valid) begin
            clm_in_valid <= 1'b1;
            clm_in_data <= claim.data;
          end
        end
      end

      // output pacing
      clm_out_ready <= pace.chance(claim_ready_pace);
      rcd_credit <= 1'b0;
      if (records_owed_credit > 0 && pace.chance(record_pace)) begin
        rcd_credit <= 1'b1;
        records_owed_credit--;
      end
      wrk_credit <= 1'b0;
      if (words_owed_credit > 0 && pace.chance(work_pace)) begin
        wrk_credit <= 1'b1;
        words_owed_credit--;
      end

      // commands
      ctl_cmd_valid <= 1'b0;
      ctl_cmd <= CMD_NONE;
      if (command_request) begin
        command_request = 0;
        command_running = 1;
        command_current = command_code;
        command_cycle = cycle + 1;
        ctl_cmd_valid <= 1'b1;
        ctl_cmd <= command_code;
        ctl_arg <= command_arg;
        case (command_code)
          CMD_CLEAR: model.clear();
          CMD_SEED:  model.seed_vertex(command_arg);
          CMD_SWAP:  model.swap();
          CMD_SCAN:  scan_index = 0;
          default:   fail("unknown command");
        endcase
      end
    end
  end

  // STIMULUS HELPERS
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [PROBE_W-1:0] probe_word(logic kind, int unsigned target, logic [VERTEX_W-1:0] second);
    logic [PROBE_W-1:0] data;
    data = '0;
    data[PROBE_KIND] = kind;
    data[PROBE_TARGET_LSB +: LOCAL_W] = LOCAL_W'(target);
    data[PROBE_SECOND_LSB +: VERTEX_W] = second;
    return data;
  endfunction

  function automatic void visit(int unsigned target, logic [VERTEX_W-1:0] parent);
    probe_script.push_back({1'b1, probe_word(KIND_VISIT, target, parent)});
  endfunction

  function automatic void check(int unsigned target, logic [VERTEX_W-1:0] unvisited);
    probe_script.push_back({1'b1, probe_word(KIND_CHECK, target, unvisited)});
  endfunction

  function automatic void claim(int unsigned vertex, logic [VERTEX_W-1:0] parent);
    logic [CLAIM_IN_W-1:0] data;
    data = '0;
    data[CLAIM_IN_U_LSB +: LOCAL_W] = LOCAL_W'(vertex);
    data[CLAIM_IN_PARENT_LSB +: VERTEX_W] = parent;
    claim_script.push_back({1'b1, data});
  endfunction

  function automatic void probe_gap(int count);
    repeat (count) probe_script.push_back('0);
  endfunction

  function automatic void claim_gap(int count);
    repeat (count) claim_script.push_back('0);
  endfunction

  function automatic logic [VERTEX_W-1:0] random_id();
    logic [63:0] value;
    value = stimulus.next();
    return value[VERTEX_W-1:0];
  endfunction

  // A vertex that no VISIT has reached, in a random word or in the given one.
  function automatic int unsigned fresh_vertex(int word = -1);
    int vertex;
    int unsigned chosen;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      chosen = word >= 0 ? word : stimulus.below(WORDS);
      vertex = model.free_vertex(chosen, stimulus.below(WORD_W));
      if (vertex >= 0) begin
        return vertex;
      end
    end
    fail("no unvisited vertex left");
    return 0;
  endfunction

  // Distinct random words.
  function automatic void pick_words(int count, ref int unsigned words [$]);
    bit taken [WORDS];
    int unsigned word;
    for (int i = 0; i < WORDS; i++) begin
      taken[i] = 0;
    end
    words.delete();
    while (words.size() < count) begin
      word = stimulus.below(WORDS);
      if (!taken[word]) begin
        taken[word] = 1;
        words.push_back(word);
      end
    end
  endfunction

  task automatic wait_scripts();
    int waited;
    waited = 0;
    while (probe_script.size() > 0 || claim_script.size() > 0 || (clm_in_valid && !clm_in_ready)) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("inputs not taken: %0d probes and %0d claims waiting", probe_script.size(), claim_script.size()));
        return;
      end
    end
  endtask

  // Lets every input through, frees the outputs and checks that the bank settles with all it owes delivered.
  task automatic quiesce(string where);
    int waited;
    int settled;
    int unsigned saved_record;
    int unsigned saved_work;
    int unsigned saved_claim;
    saved_record = record_pace;
    saved_work = work_pace;
    saved_claim = claim_ready_pace;
    if (record_pace < 300) record_pace = 300;
    if (work_pace < 300) work_pace = 300;
    if (claim_ready_pace < 300) claim_ready_pace = 300;
    wait_scripts();
    step(4);
    waited = 0;
    settled = 0;
    while (settled < 4) begin
      step();
      waited++;
      if (sts_idle === 1'b1 && probe_credits == PROBE_CREDITS && model.owed_count == 0 && model.claim_count == 0
          && !command_running && !command_request && claim_script.size() == 0 && probe_script.size() == 0 && !clm_in_valid) begin
        settled++;
      end else begin
        settled = 0;
      end
      if (waited > 5000) begin
        fail($sformatf("%s: bank not settled, %0d records and %0d claims owed, %0d probe credits, sts_idle %b",
                       where, model.owed_count, model.claim_count, probe_credits, sts_idle));
        break;
      end
    end
    step(4);
    if (sts_idle !== 1'b1) begin
      fail($sformatf("%s: sts_idle fell with no input", where));
    end
    if (!model.undefined && sts_found !== (LOCAL_W + 1)'(model.found)) begin
      fail($sformatf("%s: sts_found is %0d, %0d vertices were found", where, sts_found, model.found));
    end
    record_pace = saved_record;
    work_pace = saved_work;
    claim_ready_pace = saved_claim;
  endtask

  task automatic command(logic [CMD_W-1:0] code, logic [VERTEX_W-1:0] arg = '0, bit at_once = 0);
    int waited;
    if (!at_once) begin
      step();
    end
    command_code = code;
    command_arg = arg;
    command_request = 1;
    waited = 0;
    while (command_request || command_running) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("command %0d not done after %0d cycles", code, waited));
        command_running = 0;
        command_request = 0;
        return;
      end
    end
  endtask

  // Full scan; exact when nothing ran since the bank went idle, so no pending bit may be missing.
  task automatic scan(bit exact, int settle = 0);
    if (exact) begin
      quiesce("before scan");
      step(settle);
    end
    scan_exact = exact;
    command(CMD_SCAN);
    scan_exact = 0;
  endtask

  task automatic swap_level(logic [DEPTH_W-1:0] next_depth);
    int unsigned expected;
    quiesce("before swap");
    expected = model.found;
    command(CMD_SWAP);
    step(2);
    if (sts_found !== '0) begin
      fail($sformatf("sts_found is %0d after SWAP", sts_found));
    end
    if (model.frontier_count() != expected) begin
      fail("frontier size differs from the vertices found");
    end
    ctl_depth = next_depth;
    scan(1);
  endtask

  task automatic clear_bank();
    command(CMD_CLEAR);
    step(2);
    if (sts_found !== '0) begin
      fail($sformatf("sts_found is %0d after CLEAR", sts_found));
    end
  endtask

  // Frontier vertices, for CHECKs that hit.
  function automatic void frontier_list(ref int unsigned vertices [$]);
    vertices.delete();
    for (int i = 0; i < VERTICES; i++) begin
      if (model.frontier[i]) begin
        vertices.push_back(i);
      end
    end
  endfunction

  // DIRECTED TESTS
  task automatic test_basic();
    int unsigned root;
    int unsigned frontier [$];
    logic [VERTEX_W-1:0] root_id;

    // seed, repeated seed, swap
    root = fresh_vertex();
    root_id = {6'd5, 14'(root), 3'd0};
    ctl_depth = 12;
    command(CMD_SEED, root_id);
    quiesce("seed");
    command(CMD_SEED, root_id);
    quiesce("seed of a visited vertex");
    swap_level(1);

    // CHECKs that hit and miss, a VISIT to the root
    check(root, random_id());
    check(root, random_id());
    check(fresh_vertex(root / WORD_W), random_id());
    check(fresh_vertex(), random_id());
    visit(root, random_id());
    quiesce("checks");

    // claims, then records, held at their ports keep the bank busy
    // Two claims fit the claim queue, so no CHECK waits at the input.
    claim_ready_pace = 0;
    for (int i = 0; i < 2; i++) begin
      check(root, random_id());
    end
    step(60);
    claim_ready_pace = 1000;
    quiesce("held claims");
    record_pace = 0;
    for (int i = 0; i < 6; i++) begin
      visit(fresh_vertex(), random_id());
    end
    step(60);
    record_pace = 1000;
    quiesce("held records");

    // idle write-back: a few words stay under the table size, then must reach V
    for (int i = 0; i < 3; i++) begin
      visit(fresh_vertex(), random_id());
    end
    quiesce("idle write-back");
    step(64);
    scan(1);
    swap_level(2);
    frontier_list(frontier);
    for (int i = 0; i < frontier.size(); i++) begin
      check(frontier[i], random_id());
    end
    quiesce("checks of the new frontier");
  endtask

  task automatic test_conflicts();
    int unsigned x;
    int unsigned y;
    int unsigned word;
    int unsigned frontier [$];

    ctl_depth = 7;

    // one vertex, then one word, with gaps of 0 to 4 cycles
    for (int gap = 0; gap <= 4; gap++) begin
      x = fresh_vertex();
      visit(x, random_id());
      probe_gap(gap);
      visit(x, random_id());
      quiesce("one vertex twice");
      x = fresh_vertex();
      y = fresh_vertex(x / WORD_W);
      visit(x, random_id());
      probe_gap(gap);
      visit(y, random_id());
      quiesce("one word twice");
    end

    // runs of VISITs to one word with repeats
    for (int run = 0; run < 6; run++) begin
      word = stimulus.below(WORDS);
      x = fresh_vertex(word);
      y = fresh_vertex(word);
      for (int i = 0; i < 12; i++) begin
        case (stimulus.below(3))
          0: visit(x, random_id());
          1: visit(y, random_id());
          default: visit(fresh_vertex(word), random_id());
        endcase
      end
      quiesce("run on one word");
    end

    // a claim and a VISIT to one word and to one vertex, from 3 cycles apart to the same cycle
    for (int offset = -3; offset <= 3; offset++) begin
      for (int same_vertex = 0; same_vertex < 2; same_vertex++) begin
        wait_scripts();
        x = fresh_vertex();
        y = same_vertex ? x : fresh_vertex(x / WORD_W);
        claim_gap(offset > 0 ? offset : 0);
        probe_gap(offset < 0 ? -offset : 0);
        claim(x, random_id());
        visit(y, random_id());
        quiesce("claim and VISIT");
      end
    end

    // two claims back to back to one vertex and one word
    for (int same_vertex = 0; same_vertex < 2; same_vertex++) begin
      x = fresh_vertex();
      y = same_vertex ? x : fresh_vertex(x / WORD_W);
      claim(x, random_id());
      claim(y, random_id());
      visit(y, random_id());
      quiesce("two claims");
    end
    swap_level(8);

    // CHECKs beside VISITs and claims of the same word
    frontier_list(frontier);
    for (int i = 0; i < frontier.size() && i < 24; i++) begin
      wait_scripts();
      x = frontier[i];
      check(x, random_id());
      visit(fresh_vertex(x / WORD_W), random_id());
      claim(fresh_vertex(x / WORD_W), random_id());
      check(x, random_id());
      check(fresh_vertex(x / WORD_W), random_id());
    end
    quiesce("checks beside visits");
    swap_level(9);

    // CLEAR in mid-search zeroes V, N and F
    for (int i = 0; i < 16; i++) begin
      visit(fresh_vertex(), random_id());
    end
    quiesce("before CLEAR");
    clear_bank();
    scan(1);
    command(CMD_SWAP);
    scan(1);
    x = fresh_vertex();
    visit(x, random_id());
    claim(x, random_id());
    swap_level(1);
  endtask

  // A VISIT to x while the entry that holds x is written back, from a full table or when idle.
  task automatic test_evict();
    int unsigned words [$];
    int unsigned x;
    int unsigned y;
    int unsigned fill;
    int unsigned swapped [$];
    int gap;
    int waited;

    // The second visitor is x again as a VISIT or a claim, another vertex y of x's word, or y and then x.
    // For y, new words follow at once, since a merge into the entry that is leaving shows only when the
    // next allocation lands on it. The gapless case starts after a CLEAR, which returns the table to its
    // first entry, so that 16 to 31 fills put x in every entry of a table of 4, 8 or 16.
    ctl_depth = 3;
    for (int second = 0; second < 4; second++) begin
      clear_bank();
      for (int evictors = 1; evictors <= 18; evictors++) begin
        for (int trial = 0; trial < (second == 0 ? 4 : second == 2 ? 19 : 2); trial++) begin
          gap = second == 2 ? (trial < 16 ? 0 : trial - 15) : trial;
          fill = second == 2 && trial < 16 ? 16 + trial : 16;
          if (second == 2 && trial < 16) begin
            quiesce("evict, before CLEAR");
            clear_bank();
          end
          wait_scripts();
          pick_words(fill + 4 + evictors, words);
          for (int i = 0; i < fill; i++) begin
            visit(fresh_vertex(words[i]), random_id());
          end
          x = fresh_vertex(words[fill]);
          y = fresh_vertex(words[fill]);
          visit(x, random_id());
          for (int i = 0; i < evictors; i++) begin
            visit(fresh_vertex(words[fill + 4 + i]), random_id());
          end
          probe_gap(second == 3 ? 0 : gap);
          case (second)
            0: visit(x, random_id());
            1: begin
              claim_gap(fill + 1 + evictors + gap);
              claim(x, random_id());
            end
            2: begin
              visit(y, random_id());
              for (int i = 1; i < 4; i++) begin
                visit(fresh_vertex(words[fill + i]), random_id());
              end
            end
            default: begin
              visit(y, random_id());
              probe_gap(gap);
              visit(x, random_id());
            end
          endcase
          quiesce($sformatf("evict, second visitor %0d, %0d evictors, gap %0d", second, evictors, gap));

          // after the table has turned over, x and y are visited
          if (second == 2) begin
            for (int i = 0; i < 17; i++) begin
              visit(fresh_vertex(words[i]), random_id());
            end
            visit(x, random_id());
            visit(y, random_id());
            quiesce("evict, x and y again");
          end
        end
      end
    end

    // SWAP in the first idle cycle after a burst of new words, while the table still holds entries
    clear_bank();
    for (int count = 4; count <= 32; count += 4) begin
      wait_scripts();
      pick_words(count, words);
      swapped.delete();
      for (int i = 0; i < count; i++) begin
        x = fresh_vertex(words[i]);
        swapped.push_back(x);
        visit(x, random_id());
      end
      wait_scripts();
      step(2);
      waited = 0;
      while (!(sts_idle === 1'b1 && probe_credits == PROBE_CREDITS) && waited < 2000) begin
        step();
        waited++;
      end
      if (model.owed_count != 0 || model.claim_count != 0) begin
        fail($sformatf("bank idle with %0d records owed", model.owed_count));
      end
      command(CMD_SWAP, '0, 1);
      scan(0);
      for (int i = 0; i < swapped.size(); i++) begin
        visit(swapped[i], random_id());
      end
      quiesce("VISITs after a SWAP with pending entries");
    end

    // idle write-back of a full or nearly empty table
    step(64);
    scan(1);
    clear_bank();
    for (int full = 0; full < 2; full++) begin
      for (int gap = 0; gap <= 24; gap++) begin
        wait_scripts();
        pick_words(17, words);
        fill = full ? 16 : 1;
        for (int i = 0; i < fill; i++) begin
          visit(fresh_vertex(words[i]), random_id());
        end
        x = fresh_vertex(words[16]);
        visit(x, random_id());
        probe_gap(gap);
        visit(x, random_id());
        if (gap % 4 == 0) begin
          claim_gap(fill + 1 + gap);
          claim(x, random_id());
        end
        quiesce($sformatf("idle write-back, gap %0d", gap));

        // new vertices of the oldest entry's word, one a cycle, while idle write-backs run
        swapped.delete();
        swapped.push_back(fresh_vertex(words[0]));
        visit(swapped[0], random_id());
        for (int i = 1; i < fill; i++) begin
          visit(fresh_vertex(words[i]), random_id());
        end
        probe_gap(gap);
        for (int i = 0; i < 3; i++) begin
          swapped.push_back(fresh_vertex(words[0]));
          visit(swapped[i + 1], random_id());
        end
        quiesce($sformatf("merges during idle write-back, gap %0d", gap));
        for (int i = 0; i < swapped.size(); i++) begin
          visit(swapped[i], random_id());
        end
        quiesce("merged vertices again");
      end
    end
    step(64);
    scan(1);
    swap_level(4);
  endtask

  // A full record port stops VISITs and claims, while CHECKs go on until the claim queue is full.
  task automatic test_backpressure();
    int unsigned frontier [$];
    int unsigned accepted;
    int unsigned sent;
    int waited;

    ctl_depth = 1;
    for (int i = 0; i < 64; i++) begin
      visit(fresh_vertex(), random_id());
    end
    swap_level(2);
    frontier_list(frontier);

    // claims until the record port stops them
    record_pace = 0;
    claim_ready_pace = 1000;
    accepted = claims_accepted;
    for (int i = 0; i < 120; i++) begin
      claim(fresh_vertex(), random_id());
    end
    step(300);
    if (claims_accepted - accepted > RECORD_CREDITS + 80) begin
      fail($sformatf("%0d claims taken with the record port full", claims_accepted - accepted));
    end
    if (claim_script.size() == 0) begin
      fail("every claim was taken with the record port full");
    end
    accepted = claims_accepted;
    step(50);
    if (claims_accepted != accepted) begin
      fail("claims still taken with the record port full");
    end

    // CHECKs go on
    for (int i = 0; i < 100; i++) begin
      check(frontier[stimulus.below(frontier.size())], random_id());
      if (stimulus.chance(300)) begin
        check(fresh_vertex(), random_id());
      end
    end
    waited = 0;
    while (probe_script.size() > 0 || model.claim_count > 0) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("CHECKs stopped behind the full record port: %0d probes and %0d claims left",
                       probe_script.size(), model.claim_count));
        break;
      end
    end

    // claim queue full stops CHECKs
    claim_ready_pace = 0;
    sent = probes_sent;
    for (int i = 0; i < 200; i++) begin
      check(frontier[stimulus.below(frontier.size())], random_id());
    end
    step(300);
    if (probes_sent - sent >= 200) begin
      fail("200 CHECKs taken with the claim output held");
    end
    claim_ready_pace = 1000;
    waited = 0;
    while (probe_script.size() > 0 || model.claim_count > 0) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail("CHECKs not taken after the claim output was released");
        break;
      end
    end

    // VISITs wait for the record port too
    for (int i = 0; i < 40; i++) begin
      visit(fresh_vertex(), random_id());
    end
    step(200);
    if (probe_script.size() == 0) begin
      fail("every VISIT was taken with the record port full");
    end
    record_pace = 1000;
    quiesce("record port released");
    swap_level(3);
  endtask

  // CHECKs queued behind a VISIT that the full record port holds.
  task automatic test_backpressure_mixed();
    int unsigned frontier [$];
    int waited;

    ctl_depth = 1;
    for (int i = 0; i < 16; i++) begin
      visit(fresh_vertex(), random_id());
    end
    swap_level(2);
    frontier_list(frontier);
    record_pace = 0;
    for (int i = 0; i < 120; i++) begin
      claim(fresh_vertex(), random_id());
    end
    step(300);
    visit(fresh_vertex(), random_id());
    for (int i = 0; i < 6; i++) begin
      check(frontier[stimulus.below(frontier.size())], random_id());
    end
    waited = 0;
    while ((probe_script.size() > 0 || model.claim_count > 0) && waited < 500) begin
      step();
      waited++;
    end
    if (probe_script.size() > 0 || model.claim_count > 0) begin
      fail($sformatf("CHECKs behind a held VISIT stopped with the record port full: %0d not sent, %0d claims owed",
                     probe_script.size(), model.claim_count));
    end
    record_pace = 1000;
    quiesce("record port released");
  endtask

  // RANDOM LEVELS
  task automatic random_level(int probes, int hot_count, int check_share, int claim_share, bit concurrent_scan);
    int unsigned hot [$];
    int unsigned frontier [$];
    int unsigned target;
    int waited;

    pick_words(hot_count, hot);
    frontier_list(frontier);
    for (int i = 0; i < probes; i++) begin
      waited = 0;
      while (probe_script.size() > 12 || claim_script.size() > 12) begin
        step();
        waited++;
        if (waited > 100) begin
          record_pace = 1000;
          claim_ready_pace = 1000;
        end
      end
      if (i % 150 == 0) begin
        case (stimulus.below(5))
          0: record_pace = 0;
          1: record_pace = 100;
          2: record_pace = 500;
          default: record_pace = 1000;
        endcase
        claim_ready_pace = stimulus.chance(300) ? 150 : 900;
        work_pace = stimulus.chance(500) ? 200 : 1000;
      end
      if (concurrent_scan && i == probes / 3) begin
        fork
          scan(0);
        join_none
      end
      target = stimulus.chance(700) ? hot[stimulus.below(hot.size())] * WORD_W + stimulus.below(WORD_W)
                                    : stimulus.below(VERTICES);
      if (stimulus.chance(check_share)) begin
        if (frontier.size() > 0 && stimulus.chance(500)) begin
          target = frontier[stimulus.below(frontier.size())];
        end
        check(target, random_id());
      end else begin
        visit(target, random_id());
      end
      if (stimulus.chance(150)) begin
        probe_gap(1 + stimulus.below(3));
      end
      if (stimulus.chance(claim_share)) begin
        target = stimulus.chance(700) ? hot[stimulus.below(hot.size())] * WORD_W + stimulus.below(WORD_W)
                                      : stimulus.below(VERTICES);
        claim(target, random_id());
      end else if (stimulus.chance(300)) begin
        claim_gap(1);
      end
    end
    quiesce("random level");
  endtask

  task automatic test_random();
    int unsigned root;
    int hot_count;
    hot_count = seed % 4 == 0 ? 2 : 4 + int'(stimulus.below(12));
    loopback = seed % 2 == 0;
    root = fresh_vertex();
    ctl_depth = DEPTH_W'(stimulus.next());
    command(CMD_SEED, {6'd1, 14'(root), 3'd0});
    swap_level(1);
    for (int level = 1; level <= 5; level++) begin
      random_level(2000, hot_count, level % 2 == 0 ? 600 : 250, 250, level % 2 == 1);
      swap_level(DEPTH_W'(level + 1));
    end
    loopback = 0;
  endtask

  // RESETS
  task automatic test_reset();
    int unsigned x;
    int unsigned y;

    // mid-traffic, then CLEAR in the first cycle after reset
    ctl_depth = 1;
    for (int i = 0; i < 30; i++) begin
      visit(fresh_vertex(), random_id());
      claim(fresh_vertex(), random_id());
    end
    record_pace = 200;
    claim_ready_pace = 200;
    step(20);
    reset_left = RESET_CYCLES;
    command_code = CMD_CLEAR;
    command_arg = '0;
    command_request = 1;
    while (command_request || command_running) begin
      step();
    end
    step(2);
    if (sts_found !== '0) begin
      fail("sts_found not zero after reset and CLEAR");
    end
    record_pace = 1000;
    claim_ready_pace = 1000;
    quiesce("reset in traffic");
    scan(1);

    // mid-scan with every output held, then a probe and a claim in the first cycle
    ctl_depth = 2;
    for (int i = 0; i < 40; i++) begin
      visit(fresh_vertex(), random_id());
    end
    quiesce("before scan");
    work_pace = 50;
    fork
      command(CMD_SCAN);
    join_none
    for (int i = 0; i < 30; i++) begin
      visit(fresh_vertex(), random_id());
      claim(fresh_vertex(), random_id());
    end
    step(40);
    record_pace = 0;
    claim_ready_pace = 0;
    step(20);
    reset_left = RESET_CYCLES + 3;
    step();
    x = stimulus.below(VERTICES);
    y = stimulus.below(VERTICES);
    visit(x, random_id());
    claim(y, random_id());
    while (reset_left > 0) begin
      step();
    end
    step(2);
    work_pace = 1000;
    record_pace = 1000;
    claim_ready_pace = 1000;
    quiesce("access in the first cycle");
    clear_bank();
    scan(1);
    for (int i = 0; i < 20; i++) begin
      visit(fresh_vertex(), random_id());
    end
    swap_level(3);

    // in the middle of CLEAR, SWAP and SCAN, then CLEAR in the first cycle after reset, from a clean state
    for (int k = 0; k < 3; k++) begin
      cut_command(k == 0 ? CMD_CLEAR : k == 1 ? CMD_SWAP : CMD_SCAN, DEPTH_W'(4 + k));
    end
  endtask

  task automatic cut_command(logic [CMD_W-1:0] code, logic [DEPTH_W-1:0] depth);
    int unsigned root;
    int unsigned frontier [$];
    ctl_depth = depth;
    for (int i = 0; i < 60; i++) begin
      visit(fresh_vertex(), random_id());
    end
    quiesce("before a command that a reset cuts");
    work_pace = 300;
    fork
      command(code);
    join_none
    step(20 + stimulus.below(200));
    if (!command_running) begin
      fail($sformatf("command %0d finished before the reset that should cut it", code));
    end
    reset_left = RESET_CYCLES;
    command_code = CMD_CLEAR;
    command_arg = '0;
    command_request = 1;
    while (command_request || command_running) begin
      step();
    end
    work_pace = 1000;
    step(2);
    if (sts_found !== '0) begin
      fail($sformatf("sts_found is %0d after command %0d, reset and CLEAR", sts_found, code));
    end
    quiesce("after the cut command");
    scan(1);

    // the next search starts from a clean bank
    root = fresh_vertex();
    command(CMD_SEED, {6'd2, 14'(root), 3'd0});
    swap_level(depth + 1);
    frontier_list(frontier);
    for (int i = 0; i < 30; i++) begin
      visit(fresh_vertex(), random_id());
      check(frontier[i % frontier.size()], random_id());
    end
    swap_level(depth + 2);
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    started = 0;
    reset_left = 0;
    reset_low_before = 0;
    command_request = 0;
    command_running = 0;
    scan_exact = 0;
    loopback = 0;
    claims_accepted = 0;
    claims_out = 0;
    record_pace = 1000;
    work_pace = 1000;
    claim_ready_pace = 1000;
    rst_n = 1'b0;
    prb_valid = 1'b0;
    prb_data = '0;
    clm_in_valid = 1'b0;
    clm_in_data = '0;
    clm_out_ready = 1'b0;
    rcd_credit = 1'b0;
    wrk_credit = 1'b0;
    ctl_cmd_valid = 1'b0;
    ctl_cmd = CMD_NONE;
    ctl_arg = '0;
    ctl_depth = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new();
    stimulus = new(seed);
    pace = new(seed ^ 32'h5bd1_e995);

    // Reset at its minimum length, then CLEAR, since bitmaps are undefined after reset. rst_n is already
    // low in the first cycle, so the agent holds it for one cycle less.
    reset_left = RESET_CYCLES - 1;
    started = 1;
    step(RESET_CYCLES + 2);
    clear_bank();
    scan(1);

    case (test_name)
      "directed": begin
        test_basic();
        test_conflicts();
      end
      "evict": test_evict();
      "backpressure": test_backpressure();
      "backpressure_mixed": test_backpressure_mixed();
      "random": test_random();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce("end");

    if (model.records == 0) begin
      fail("no record was seen");
    end
    $display("test %s seed %0d: %0d cycles, %0d records, %0d probes, %0d claims in, %0d claims out",
             test_name, seed, cycle, model.records, probes_sent, claims_accepted, claims_out);
    if (errors != 0) begin
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
