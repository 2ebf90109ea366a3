// ----------------------------------------------------------------------------
// scan_shift.sv : pattern shift and compare through every scan chain
// ----------------------------------------------------------------------------

module scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int SHOWN_ERRORS = 5;

  int length     [CHAINS];
  int inversions [CHAINS];
  int errors     [CHAINS];
  int compared   [CHAINS];
  bit pattern    [CHAINS][$];

  // ------------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------------

  // Each line of the table holds a chain's index, its flop count and the number
  // of inversions from scan_in to scan_out, as traced in the netlist.
  function automatic int read_table(string path);
    int file;
    int index;
    int flops;
    int turns;
    int lines;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: chain table %s can't be read", path);
      return 0;
    end
    lines = 0;
    while ($fscanf(file, "%d %d %d\n", index, flops, turns) == 3) begin
      lines++;
      if (index < 0 || index >= CHAINS || seen[index] || flops < 1) begin
        $display("SCAN SHIFT FAIL: chain table line %0d is wrong (%0d %0d %0d)", lines, index, flops, turns);
        $fclose(file);
        return 0;
      end
      seen[index]       = 1;
      length[index]     = flops;
      inversions[index] = turns;
    end
    if (!$feof(file) || lines != CHAINS) begin
      $display("SCAN SHIFT FAIL: chain table has %0d readable lines for %0d chains", lines, CHAINS);
      $fclose(file);
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  // Every flop starts unknown, so until the first pattern bit can have crossed
  // a chain its output must stay unknown. A known value earlier means a chain
  // shorter than the table says.
  task automatic check(int chain, int shift, logic value);
    logic expected;
    string text;
    if (shift < length[chain] - 1) begin
      if (!$isunknown(value))
        text = $sformatf("known value %b after %0d shifts, before the pattern can arrive", value, shift + 1);
    end else begin
      expected = pattern[chain][shift - length[chain] + 1] ^ inversions[chain][0];
      compared[chain]++;
      if ($isunknown(value))
        text = $sformatf("unknown value after %0d shifts", shift + 1);
      else if (value !== expected)
        text = $sformatf("%b after %0d shifts, expected %b", value, shift + 1, expected);
    end
    if (text != "") begin
      errors[chain]++;
      if (errors[chain] <= SHOWN_ERRORS)
        $display("chain %0d: %s", chain, text);
    end
  endtask

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    failed;
    int    bits;

    scan_in = 'x;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no chain table given (+chains=FILE)");
      $error("no chain table");
      $finish;
    end
    if (!read_table(path)) begin
      $error("chain table");
      $finish;
    end

    longest = 0;
    foreach (length[c])
      longest = length[c] > longest ? length[c] : longest;
    cycles = 2 * longest + 8;
    foreach (pattern[c])
      for (int t = 0; t < cycles; t++)
        pattern[c].push_back(1'($urandom));

    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      foreach (pattern[c])
        scan_in[c] = pattern[c][t];
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        check(c, t, scan_out[c]);
    end

    failed = 0;
    bits   = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %4d inversions, %5d bits compared, %0d errors",
               c, length[c], inversions[c], compared[c], errors[c]);
      failed += errors[c] != 0;
      bits   += compared[c];
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", CHAINS, bits);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("%0d chains failed", failed);
    end
    $finish;
  end

endmodule
