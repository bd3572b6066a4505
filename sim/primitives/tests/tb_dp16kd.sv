// ============================================================================
// tb_dp16kd.sv
// Widths, write modes, output registers and resets of DP16KD
// ============================================================================

// Each case runs random traffic on both ports of one DP16KD, on two
// unrelated clocks, beside a reference of the documented behaviour. All
// addresses fall in rows 0 to 7, so ports of different widths overlap.
module tb_dp16kd_case #(
    parameter int WIDTH_A  = 18,
    parameter int WIDTH_B  = 18,
    parameter int MODE_A   = 0,
    parameter int MODE_B   = 0,
    parameter bit OUTREG_A = 0,
    parameter bit OUTREG_B = 0,
    parameter bit ASYNC    = 0,
    parameter bit INVERT_A = 0,
    parameter bit [2:0] DECODE_A = 3'b000
);
    timeunit 1ps;
    timeprecision 1ps;

    `include "tb_common.svh"

    localparam bit PSEUDO = WIDTH_A == 36 || WIDTH_B == 36;

    logic        clk_a = 1'b0;
    logic        clk_b = 1'b0;
    logic        ce_a = 1'b0, oce_a = PSEUDO && OUTREG_B, we_a = 1'b0, rst_a = 1'b0;
    logic        ce_b = 1'b0, oce_b = 1'b0, we_b = 1'b0, rst_b = 1'b0;
    logic [2:0]  cs_a = '0;
    logic [13:0] address_a = '0, address_b = '0;
    logic [17:0] din_a = '0, din_b = '0;
    wire  [17:0] dout_a, dout_b;

    DP16KD #(
        .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B),
        .REGMODE_A(OUTREG_A ? "OUTREG" : "NOREG"), .REGMODE_B(OUTREG_B ? "OUTREG" : "NOREG"),
        .WRITEMODE_A(MODE_A == 1 ? "WRITETHROUGH" : MODE_A == 2 ? "READBEFOREWRITE" : "NORMAL"),
        .WRITEMODE_B(MODE_B == 1 ? "WRITETHROUGH" : MODE_B == 2 ? "READBEFOREWRITE" : "NORMAL"),
        .RESETMODE(ASYNC ? "ASYNC" : "SYNC"),
        .CSDECODE_A(DECODE_A == 3'b110 ? "0b110" : "0b000"),
        .CLKAMUX(INVERT_A ? "INV" : "CLKA")
    ) dut (
        .DIA17(din_a[17]), .DIA16(din_a[16]), .DIA15(din_a[15]), .DIA14(din_a[14]), .DIA13(din_a[13]), .DIA12(din_a[12]),
        .DIA11(din_a[11]), .DIA10(din_a[10]), .DIA9(din_a[9]), .DIA8(din_a[8]), .DIA7(din_a[7]), .DIA6(din_a[6]),
        .DIA5(din_a[5]), .DIA4(din_a[4]), .DIA3(din_a[3]), .DIA2(din_a[2]), .DIA1(din_a[1]), .DIA0(din_a[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]), .ADA9(address_a[9]), .ADA8(address_a[8]),
        .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .CEA(ce_a), .OCEA(oce_a), .CLKA(clk_a), .WEA(we_a), .RSTA(rst_a),
        .CSA2(cs_a[2]), .CSA1(cs_a[1]), .CSA0(cs_a[0]),
        .DOA17(dout_a[17]), .DOA16(dout_a[16]), .DOA15(dout_a[15]), .DOA14(dout_a[14]), .DOA13(dout_a[13]), .DOA12(dout_a[12]),
        .DOA11(dout_a[11]), .DOA10(dout_a[10]), .DOA9(dout_a[9]), .DOA8(dout_a[8]), .DOA7(dout_a[7]), .DOA6(dout_a[6]),
        .DOA5(dout_a[5]), .DOA4(dout_a[4]), .DOA3(dout_a[3]), .DOA2(dout_a[2]), .DOA1(dout_a[1]), .DOA0(dout_a[0]),
        .DIB17(din_b[17]), .DIB16(din_b[16]), .DIB15(din_b[15]), .DIB14(din_b[14]), .DIB13(din_b[13]), .DIB12(din_b[12]),
        .DIB11(din_b[11]), .DIB10(din_b[10]), .DIB9(din_b[9]), .DIB8(din_b[8]), .DIB7(din_b[7]), .DIB6(din_b[6]),
        .DIB5(din_b[5]), .DIB4(din_b[4]), .DIB3(din_b[3]), .DIB2(din_b[2]), .DIB1(din_b[1]), .DIB0(din_b[0]),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), .ADB9(address_b[9]), .ADB8(address_b[8]),
        .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .CEB(ce_b), .OCEB(oce_b), .CLKB(clk_b), .WEB(we_b), .RSTB(rst_b),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(dout_b[17]), .DOB16(dout_b[16]), .DOB15(dout_b[15]), .DOB14(dout_b[14]), .DOB13(dout_b[13]), .DOB12(dout_b[12]),
        .DOB11(dout_b[11]), .DOB10(dout_b[10]), .DOB9(dout_b[9]), .DOB8(dout_b[8]), .DOB7(dout_b[7]), .DOB6(dout_b[6]),
        .DOB5(dout_b[5]), .DOB4(dout_b[4]), .DOB3(dout_b[3]), .DOB2(dout_b[2]), .DOB1(dout_b[1]), .DOB0(dout_b[0])
    );

    initial forever #5000 clk_a = !clk_a;
    initial begin
        #3100;
        forever #6850 clk_b = !clk_b;
    end

    wire edge_a = clk_a ^ INVERT_A;

    // Reference array and its layout
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] rows [8];
    /* verilator lint_on MULTIDRIVEN */

    initial foreach (rows[index]) rows[index] = '0;

    // Row and bit of data bit k of a port of the given width
    function automatic int row_for(input int width, input logic [13:0] address, input int k);
        case (width)
            36:      return 2 * int'(address[13:5]) + k / 18;
            18:      return int'(address[13:4]);
            9:       return int'(address[13:3]) / 2;
            default: return (int'(address) / width * width + k) / 16;
        endcase
    endfunction

    function automatic int bit_for(input int width, input logic [13:0] address, input int k);
        int data_bit;
        case (width)
            36:      return k % 18;
            18:      return k;
            9:       return 9 * (int'(address[13:3]) % 2) + k;
            default: begin
                data_bit = (int'(address) / width * width + k) % 16;
                return data_bit < 8 ? data_bit : data_bit + 1;
            end
        endcase
    endfunction

    function automatic bit lane_on(input int width, input logic [13:0] address, input int k);
        return width == 36 || width == 18 ? address[k / 9] : 1'b1;
    endfunction

    function automatic logic [35:0] read_rows(input int width, input logic [13:0] address);
        logic [35:0] value = '0;
        for (int k = 0; k < width; k++)
            value[k] = rows[row_for(width, address, k) % 8][bit_for(width, address, k)];
        return value;
    endfunction

    // Reference ports
    logic [35:0] latch_a = '0, register_a = '0, latch_b = '0, register_b = '0;
    wire  [35:0] write_a = {din_b, din_a};
    wire  [35:0] write_b = {18'b0, din_b};
    wire         async_a = ASYNC && rst_a;
    wire         async_b = ASYNC && rst_b;

    always @(posedge edge_a or posedge async_a) begin
        logic [35:0] old_data;
        logic [35:0] new_data;
        if (rst_a) begin
            latch_a    <= '0;
            register_a <= '0;
        end else begin
            if (OUTREG_A && oce_a) register_a <= latch_a;
            if (ce_a && cs_a == DECODE_A) begin
                old_data = read_rows(WIDTH_A, address_a);
                new_data = old_data;
                if (we_a || WIDTH_A == 36) begin
                    for (int k = 0; k < WIDTH_A; k++)
                        if (lane_on(WIDTH_A, address_a, k)) begin
                            new_data[k] = write_a[k];
                            rows[row_for(WIDTH_A, address_a, k) % 8][bit_for(WIDTH_A, address_a, k)] <= write_a[k];
                        end
                    if (MODE_A == 1) latch_a <= new_data;
                    if (MODE_A == 2) latch_a <= old_data;
                end else if (!PSEUDO) begin
                    latch_a <= old_data;
                end
            end
        end
    end

    always @(posedge clk_b or posedge async_b) begin
        logic [35:0] old_data;
        logic [35:0] new_data;
        if (rst_b) begin
            latch_b    <= '0;
            register_b <= '0;
        end else begin
            if (OUTREG_B && oce_b) register_b <= latch_b;
            if (ce_b) begin
                old_data = read_rows(WIDTH_B, address_b);
                new_data = old_data;
                if (we_b) begin
                    for (int k = 0; k < WIDTH_B; k++)
                        if (lane_on(WIDTH_B, address_b, k)) begin
                            new_data[k] = write_b[k];
                            rows[row_for(WIDTH_B, address_b, k) % 8][bit_for(WIDTH_B, address_b, k)] <= write_b[k];
                        end
                    if (MODE_B == 1) latch_b <= new_data;
                    if (MODE_B == 2) latch_b <= old_data;
                end else begin
                    latch_b <= old_data;
                end
            end
        end
    end

    function automatic logic [35:0] masked(input logic [35:0] value, input int width);
        return width >= 36 ? value : value & ((36'd1 << width) - 1);
    endfunction

    wire [35:0] out_a    = masked(OUTREG_A ? register_a : latch_a, WIDTH_A);
    wire [35:0] out_b    = masked(OUTREG_B ? register_b : latch_b, WIDTH_B);
    wire [17:0] expect_a = WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    wire [17:0] expect_b = WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

    // Random traffic in rows 0 to 7, driven between the edges
    function automatic logic [13:0] random_address();
        return {7'b0, 7'($urandom)};
    endfunction

    always @(negedge edge_a) begin
        ce_a      <= $urandom_range(3) != 0;
        oce_a     <= PSEUDO && OUTREG_B || $urandom_range(4) != 0;
        we_a      <= WIDTH_A == 36 || $urandom_range(4) < 2;
        rst_a     <= $urandom_range(24) == 0;
        cs_a      <= $urandom_range(1) != 0 ? DECODE_A : 3'($urandom);
        address_a <= random_address();
        din_a     <= 18'($urandom);
        if (WIDTH_A == 36) din_b <= 18'($urandom);
    end

    always @(negedge clk_b) begin
        ce_b      <= $urandom_range(3) != 0;
        oce_b     <= $urandom_range(4) != 0;
        we_b      <= !PSEUDO && $urandom_range(4) < 2;
        rst_b     <= $urandom_range(24) == 0;
        address_b <= random_address();
        if (WIDTH_A != 36) din_b <= 18'($urandom);
    end

    // Compare in mid-cycle, before the next edge of either port
    always @(negedge edge_a)
        if ($time > 0) check(dout_a === expect_a, $sformatf("%m DOA %h, expected %h", dout_a, expect_a));

    always @(negedge clk_b)
        if ($time > 0) check(dout_b === expect_b, $sformatf("%m DOB %h, expected %h", dout_b, expect_b));
endmodule

module tb_dp16kd;
    timeunit 1ps;
    timeprecision 1ps;

    `include "tb_common.svh"

    tb_dp16kd_case #(.WIDTH_A(18), .WIDTH_B(18)) normal_18 ();
    tb_dp16kd_case #(.WIDTH_A(9), .WIDTH_B(9), .MODE_A(1), .MODE_B(2), .OUTREG_A(1)) modes_9 ();
    tb_dp16kd_case #(.WIDTH_A(4), .WIDTH_B(4), .MODE_A(2), .MODE_B(1), .OUTREG_B(1), .ASYNC(1)) modes_4 ();
    tb_dp16kd_case #(.WIDTH_A(2), .WIDTH_B(2)) normal_2 ();
    tb_dp16kd_case #(.WIDTH_A(1), .WIDTH_B(1), .MODE_A(1)) through_1 ();
    tb_dp16kd_case #(.WIDTH_A(18), .WIDTH_B(9), .MODE_B(2), .OUTREG_B(1)) mixed_18_9 ();
    tb_dp16kd_case #(.WIDTH_A(9), .WIDTH_B(1)) mixed_9_1 ();
    tb_dp16kd_case #(.WIDTH_A(18), .WIDTH_B(4), .MODE_A(1)) mixed_18_4 ();
    tb_dp16kd_case #(.WIDTH_A(4), .WIDTH_B(18), .ASYNC(1)) mixed_4_18 ();
    tb_dp16kd_case #(.WIDTH_A(36), .WIDTH_B(36), .OUTREG_A(1), .OUTREG_B(1)) pseudo_36 ();
    tb_dp16kd_case #(.WIDTH_A(36), .WIDTH_B(9)) pseudo_36_9 ();
    tb_dp16kd_case #(.WIDTH_A(18), .WIDTH_B(18), .INVERT_A(1), .DECODE_A(3'b110)) inverted_select ();

    initial begin
        #50000000;
        errors += normal_18.errors + modes_9.errors + modes_4.errors + normal_2.errors +
                  through_1.errors + mixed_18_9.errors + mixed_9_1.errors + mixed_18_4.errors +
                  mixed_4_18.errors + pseudo_36.errors + pseudo_36_9.errors + inverted_select.errors;
        checks += normal_18.checks + modes_9.checks + modes_4.checks + normal_2.checks +
                  through_1.checks + mixed_18_9.checks + mixed_9_1.checks + mixed_18_4.checks +
                  mixed_4_18.checks + pseudo_36.checks + pseudo_36_9.checks + inverted_select.checks;
        finish_test();
    end
endmodule
