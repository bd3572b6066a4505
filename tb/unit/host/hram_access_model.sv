// ============================================================================
// hram_access_model.sv
// HyperRAM host access registers for the host bench
// ============================================================================

// The HyperRAM itself is 4,096 words here, so word addresses alias modulo
// 4,096. Each command is busy for COMMAND_CYCLES clk_sys cycles.
module hram_access_model #(
  parameter int COMMAND_CYCLES = 40
) (
  input  logic        clk_sys,
  input  logic        sys_reset,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data
);

  localparam logic [15:0] HRAM_ADDRESS    = 16'h01B0;
  localparam logic [15:0] HRAM_WRITE_DATA = 16'h01B4;
  localparam logic [15:0] HRAM_READ_DATA  = 16'h01B8;
  localparam logic [15:0] HRAM_COMMAND    = 16'h01BC;
  localparam logic [15:0] HRAM_LENGTH     = 16'h01C0;
  localparam logic [15:0] HRAM_BUFFER     = 16'h0200;

  logic [31:0] memory [4096];
  logic [31:0] buffer [64];
  logic [22:2] address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [2:0]  command;
  logic [6:0]  length;
  logic        busy;
  logic        overrun;
  logic [7:0]  countdown;

  // registers and commands
  always_ff @(posedge clk_sys) begin
    if (sys_reset) begin
      address    <= '0;
      write_data <= '0;
      read_data  <= '0;
      command    <= '0;
      length     <= 7'd1;
      busy       <= 1'b0;
      overrun    <= 1'b0;
      countdown  <= '0;
    end else begin
      if (reg_write && reg_address == HRAM_ADDRESS)    address <= reg_write_data[22:2];
      if (reg_write && reg_address == HRAM_WRITE_DATA) write_data <= reg_write_data;
      if (reg_write && reg_address == HRAM_LENGTH)     length <= reg_write_data[6:0];
      if (reg_write && reg_address == HRAM_COMMAND) begin
        if (reg_write_data[9]) overrun <= 1'b0;
        if (reg_write_data[2:0] != 3'd0) begin
          if (busy) begin
            overrun <= 1'b1;
          end else begin
            command   <= reg_write_data[2:0];
            busy      <= 1'b1;
            countdown <= 8'(COMMAND_CYCLES);
          end
        end
      end

      if (busy) begin
        countdown <= countdown - 8'd1;
        if (countdown == 8'd1) begin
          busy <= 1'b0;
          case (command)
            3'd1: read_data <= memory[address[13:2]];
            3'd2: memory[address[13:2]] <= write_data;
            3'd3: begin
              read_data <= memory[address[13:2]];
              memory[address[13:2]] <= '0;
            end
            3'd4: for (int k = 0; k < 64; k++)
                    if (k < int'(length)) buffer[k] <= memory[12'(int'(address[13:2]) + k)];
            default: ;
          endcase
        end
      end
    end
  end

  // read data two cycles after the strobe, as behind the controller's bus
  // register
  logic        read_held = 1'b0;
  logic [15:0] address_held;

  always_ff @(posedge clk_sys) begin
    read_held    <= reg_read;
    address_held <= reg_address;
  end

  always_ff @(posedge clk_sys) begin
    reg_read_data <= '0;
    if (read_held) begin
      case (address_held)
        HRAM_ADDRESS:    reg_read_data <= {9'd0, address, 2'b00};
        HRAM_WRITE_DATA: reg_read_data <= write_data;
        HRAM_READ_DATA:  reg_read_data <= read_data;
        HRAM_COMMAND:    reg_read_data <= {22'd0, overrun, busy, 5'd0, command};
        HRAM_LENGTH:     reg_read_data <= {25'd0, length};
        default:
          if (address_held >= HRAM_BUFFER && address_held <= 16'h02FC)
            reg_read_data <= buffer[address_held[7:2]];
      endcase
    end
  end

  initial for (int k = 0; k < 4096; k++) memory[k] = 32'h0;

endmodule
