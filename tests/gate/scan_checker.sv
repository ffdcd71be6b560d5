// Scan shift through every chain, with the length of each measured from its data

`timescale 1ns / 1ps

module scan_checker #(
  parameter int CHAINS = 20,
  parameter int SEARCH = 2200,
  parameter int WINDOW = 300
) (
  output logic clk,
  output logic pclk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int SHIFTS = SEARCH + WINDOW;

  logic sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];

  bit running = 1'b0;
  int skew_ps = 2000;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    scan_in = '0;
  end

  // Both clocks at 10 ns, clk rising skew_ps after pclk. A pclk flop followed
  // directly by a clk flop then loses a bit, which only the lockup latch
  // prevents.
  initial begin
    wait (running);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    wait (running);
    #(0.001 * skew_ps);
    forever begin
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      #5.0;
    end
  end

  // one 32-bit LFSR per chain
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  function automatic bit follows(input int chain, input int source, input int length, input logic polarity);
    for (int k = SEARCH; k < SHIFTS; k++)
      if (seen[chain][k] !== (sent[source][k - length] ^ polarity))
        return 1'b0;
    return 1'b1;
  endfunction

  // Search the delay at which the output repeats a chain's input, in either
  // polarity, which is left in found_polarity. Returns -1 when no delay up
  // to SEARCH fits.
  logic found_polarity;

  function automatic int delay_of(input int chain, input int source);
    for (int length = 0; length <= SEARCH; length++) begin
      found_polarity = seen[chain][SEARCH] ^ sent[source][SEARCH - length];
      if (found_polarity !== 1'bx && follows(chain, source, length, found_polarity))
        return length;
    end
    return -1;
  endfunction

  // Shift SHIFTS pseudo-random bits into every chain and judge each chain on
  // the last WINDOW bits out, by which time the start state has left it.
  // flops is the number of scan flops in the netlist, -1 to skip that check.
  task automatic run(input int limit, input int flops, input int skew, output int failures);
    logic [31:0] state [CHAINS];
    int total;
    failures = 0;
    total = 0;
    skew_ps = skew;
    if (skew_ps < 0 || skew_ps > 4000)
      $fatal(1, "skew_ps must lie in 0 to 4000");
    $display("scan shift: %0d chains, %0d shifts, clk %0d ps after pclk, limit %0d flops", CHAINS, SHIFTS,
             skew_ps, limit);
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h1357_9BDF ^ (32'(c + 1) * 32'h9E37_79B9);

    // drive mid-cycle, sample before the next pclk edge
    running = 1'b1;
    #5.0;
    for (int k = 0; k < SHIFTS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][k] = state[c][0];
        scan_in[c] = state[c][0];
        state[c] = lfsr_step(state[c]);
      end
      #4.5;
      for (int c = 0; c < CHAINS; c++)
        seen[c][k] = scan_out[c];
      #5.5;
    end

    for (int c = 0; c < CHAINS; c++) begin
      int unknown;
      int ones;
      int length;
      logic polarity;
      string verdict;
      bit passed;
      passed = 1'b0;
      unknown = 0;
      ones = 0;
      for (int k = SEARCH; k < SHIFTS; k++) begin
        if (seen[c][k] !== 1'b0 && seen[c][k] !== 1'b1)
          unknown++;
        else if (seen[c][k] === 1'b1)
          ones++;
      end
      length = -1;

      if (unknown > 0) begin
        verdict = $sformatf("FAIL chain %0d: %0d of %0d output bits are X or Z", c, unknown, WINDOW);
      end else if (ones == 0 || ones == WINDOW) begin
        verdict = $sformatf("FAIL chain %0d: output stuck at %0d", c, ones == 0 ? 0 : 1);
      end else begin
        length = delay_of(c, c);
        polarity = found_polarity;
        if (length < 0) begin
          verdict = $sformatf("FAIL chain %0d: output does not follow scan_in[%0d] within %0d flops", c, c, SEARCH);
          for (int other = 0; other < CHAINS; other++) begin
            int crossed;
            if (other == c)
              continue;
            crossed = delay_of(c, other);
            if (crossed >= 0) begin
              verdict = {verdict, $sformatf(", it follows scan_in[%0d] after %0d", other, crossed)};
              break;
            end
          end
        end else if (polarity !== ((length % 2) == 1)) begin
          verdict = $sformatf("FAIL chain %0d: delay %0d but %0s output, so a bit is lost or doubled", c, length,
                              polarity === 1'b1 ? "inverted" : "true");
        end else if (length == 0) begin
          verdict = $sformatf("FAIL chain %0d: scan_in[%0d] reaches scan_out without a flop", c, c);
        end else if (length > limit) begin
          verdict = $sformatf("FAIL chain %0d: length %0d, over the limit of %0d", c, length, limit);
        end else begin
          verdict = $sformatf("PASS chain %0d: length %0d", c, length);
          passed = 1'b1;
        end
      end

      $display("%s", verdict);
      if (passed)
        total += length;
      else
        failures++;
    end

    // every scan flop of the netlist on some chain
    if (flops >= 0 && failures == 0) begin
      if (total != flops) begin
        $display("FAIL flop count: chains hold %0d flops, the netlist has %0d scan flops", total, flops);
        failures++;
      end else begin
        $display("PASS flop count: chains hold all %0d scan flops of the netlist", flops);
      end
    end

    if (failures == 0)
      $display("scan-sim: PASS, %0d chains, %0d flops", CHAINS, total);
    else
      $display("scan-sim: FAIL, %0d checks failed", failures);
  endtask

endmodule
