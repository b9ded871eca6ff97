// Scan shift bench for the chains of a routed netlist.
module scan_tb;

  `include "scan_setup.svh"

  logic              clock;
  logic              scan_en;
  logic [PORTS-1:0]  scan_in;
  logic [PORTS-1:0]  scan_out;
  logic [PORTS-1:0]  sent [SHIFT];
  logic [PORTS-1:0]  seen [SHIFT];

  scan_dut u_dut (
    .clock   (clock),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Bits that a chain of this length and polarity would deliver, counted over the window after the longest chain.
  function automatic int misses(int port, int length, bit invert);
    int count = 0;
    for (int t = WINDOW_START; t < SHIFT; t++) begin
      if (seen[t][port] !== (sent[t - length][port] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int port;
    int wrong;
    int failed;
    int found_length;
    bit found_invert;

    // SHIFT
    // Inputs change half a period ahead of each rising edge, and outputs are read there too.
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < SHIFT; t++) begin
      #5;
      seen[t] = scan_out;
      for (int port = 0; port < PORTS; port++) begin
        sent[t][port] = 1'($urandom);
      end
      scan_in = sent[t];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      #5;
    end

    // COMPARE
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      port = PORT[chain];
      wrong = misses(port, LENGTH[chain], INVERT[chain]);
      if (wrong == 0) begin
        $display("chain %0d: PASS, %0d flops, %s, %0d bits compared", port, LENGTH[chain],
                 INVERT[chain] ? "inverting" : "not inverting", SHIFT - WINDOW_START);
      end else begin
        failed++;
        found_length = -1;
        for (int length = 1; length <= WINDOW_START && found_length < 0; length++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found_length < 0 && misses(port, length, 1'(invert)) == 0) begin
              found_length = length;
              found_invert = 1'(invert);
            end
          end
        end
        if (found_length >= 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong; it shifts as %0d flops, %s, against %0d flops, %s",
                   port, wrong, SHIFT - WINDOW_START, found_length, found_invert ? "inverting" : "not inverting",
                   LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting");
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, and no chain length up to %0d matches (broken)",
                   port, wrong, SHIFT - WINDOW_START, WINDOW_START);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
