// ============================================================================
// tb_bram_pair.sv
// RTL block RAMs against their packed DP16KD cells
// ============================================================================

`timescale 1ps/1ps

module tb_bram_pair;

  localparam int WRITE_HALF_PERIOD = 5000;
  localparam int READ_HALF_PERIOD  = 6667;
  localparam int MIXED_CYCLES      = 4000;

  logic        write_clk = 1'b0;
  logic        read_clk  = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [35:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [8:0]  decoder_read_address = '0;

  logic [35:0] rtl_inferred, rtl_decoder;
  logic [35:0] packed_inferred, packed_decoder;

  always #(WRITE_HALF_PERIOD) write_clk = ~write_clk;
  always #(READ_HALF_PERIOD)  read_clk  = ~read_clk;

  bram_pair rtl (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .inferred_data (rtl_inferred),
    .decoder_read_address, .decoder_data (rtl_decoder)
  );

  bram_pair_packed packed_netlist (
    .write_clk, .write_enable, .write_address, .write_data,
    .read_clk, .read_enable, .read_address, .inferred_data (packed_inferred),
    .decoder_read_address, .decoder_data (packed_decoder)
  );

  // --------------------------------------------------------------------------
  // comparison
  // --------------------------------------------------------------------------
  // A mismatch whose halves match once exchanged is counted apart, because it
  // is the one difference the two lowerings can make.
  typedef struct {
    int compared;
    int equal;
    int exchanged;
    int other;
  } tally_t;

  tally_t inferred_tally = '{default: 0};
  tally_t decoder_tally  = '{default: 0};
  bit     comparing      = 1'b0;

  function automatic void count(ref tally_t tally, input logic [35:0] expected, input logic [35:0] seen,
                                input string name);
    tally.compared++;
    if (seen === expected)
      tally.equal++;
    else if ({seen[17:0], seen[35:18]} === expected)
      tally.exchanged++;
    else begin
      tally.other++;
      if (tally.other <= 5)
        $display("%s memory: RTL %h, packed %h at %0t", name, expected, seen, $time);
    end
  endfunction

  always @(negedge read_clk)
    if (comparing)
      count(inferred_tally, rtl_inferred, packed_inferred, "inferred");

  always @(negedge write_clk)
    if (comparing)
      count(decoder_tally, rtl_decoder, packed_decoder, "decoder");

  // --------------------------------------------------------------------------
  // stimulus
  // --------------------------------------------------------------------------
  // Writes go to the upper 256 words while the lower 256 are read, so that no
  // read meets a write of its own word in the same cycle.
  task automatic write_word(input logic [8:0] address);
    @(negedge write_clk);
    write_enable  = 1'b1;
    write_address = address;
    write_data    = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
  endtask

  initial begin
    repeat (4) @(negedge write_clk);

    // fill every word
    for (int address = 0; address < 512; address++)
      write_word(9'(address));
    @(negedge write_clk) write_enable = 1'b0;
    repeat (4) @(negedge write_clk);
    comparing = 1'b1;

    // reads of the lower half with writes to the upper half
    fork
      for (int cycle = 0; cycle < MIXED_CYCLES; cycle++) begin
        @(negedge write_clk);
        write_enable         = $urandom_range(0, 1) == 1;
        write_address        = 9'(256 + $urandom_range(0, 255));
        write_data           = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
        decoder_read_address = 9'($urandom_range(0, 255));
      end
      for (int cycle = 0; cycle < MIXED_CYCLES * WRITE_HALF_PERIOD / READ_HALF_PERIOD; cycle++) begin
        @(negedge read_clk);
        read_enable  = $urandom_range(0, 3) != 0;
        read_address = 9'($urandom_range(0, 255));
      end
    join
    @(negedge write_clk) write_enable = 1'b0;
    repeat (4) @(negedge write_clk);

    // the upper half read back on both ports
    fork
      for (int address = 256; address < 512; address++)
        @(negedge write_clk) decoder_read_address = 9'(address);
      for (int address = 256; address < 512; address++) begin
        @(negedge read_clk);
        read_enable  = 1'b1;
        read_address = 9'(address);
      end
    join
    repeat (4) @(negedge read_clk);

    $display("inferred memory: %0d compared, %0d equal, %0d halves exchanged, %0d other",
             inferred_tally.compared, inferred_tally.equal, inferred_tally.exchanged, inferred_tally.other);
    $display("decoder memory:  %0d compared, %0d equal, %0d halves exchanged, %0d other",
             decoder_tally.compared, decoder_tally.equal, decoder_tally.exchanged, decoder_tally.other);
    if (inferred_tally.compared > 1000 && decoder_tally.compared > 1000 &&
        inferred_tally.equal == inferred_tally.compared && decoder_tally.equal == decoder_tally.compared)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
