// Partition registers

module partition_registers #(
  parameter int TARGETS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write,
  input  logic               read,
  input  logic [7:0]         address,
  input  logic [31:0]        write_data,
  input  logic               code_valid,
  input  logic [TARGETS-1:0] target_active,
  output logic [TARGETS-1:0] target_enable,
  output logic               table_write,
  output logic [7:0]         table_address,
  output logic [47:0]        table_data,
  input  logic               table_done,
  output logic               read_valid,
  output logic [31:0]        read_data
);

  localparam logic [7:0] PART_ID = 8'h00;
  localparam logic [7:0] TARGET_ENABLE = 8'h01;
  localparam logic [7:0] FT_ADDR = 8'h02;
  localparam logic [7:0] FT_LOW = 8'h03;
  localparam logic [7:0] FT_HIGH = 8'h04;
  localparam logic [7:0] PART_STATUS = 8'h05;

  logic [7:0]  entry_address;
  logic [31:0] entry_low;
  logic [15:0] entry_high;
  logic [3:0]  enable_field;
  logic [3:0]  active_field;

  // Write the registers, with FT_HIGH posting the whole entry and stepping the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_enable <= '0;
      entry_address <= '0;
      entry_low <= '0;
      entry_high <= '0;
    end else if (write) begin
      case (address)
        TARGET_ENABLE: target_enable <= write_data[TARGETS-1:0];
        FT_ADDR: entry_address <= write_data[7:0];
        FT_LOW: entry_low <= write_data;
        FT_HIGH: begin
          entry_high <= write_data[15:0];
          entry_address <= entry_address + 8'd1;
        end
        default: ;
      endcase
    end
  end

  // Hold one posted entry until the sequencer leaves the frame table free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else if (write && (address == FT_HIGH)) begin
      table_write <= 1'b1;
    end else if (table_done) begin
      table_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write && (address == FT_HIGH)) begin
      table_address <= entry_address;
      table_data <= {write_data[15:0], entry_low};
    end
  end

  // Read back, with absent target slots as zero
  always_comb begin
    enable_field = '0;
    active_field = '0;
    enable_field[TARGETS-1:0] = target_enable;
    active_field[TARGETS-1:0] = target_active;
    case (address)
      PART_ID: read_data = {16'd0, 8'(TARGETS), 8'h01};
      TARGET_ENABLE: read_data = {28'd0, enable_field};
      FT_ADDR: read_data = {24'd0, entry_address};
      FT_LOW: read_data = entry_low;
      FT_HIGH: read_data = {16'd0, entry_high};
      PART_STATUS: read_data = {24'd0, active_field, 3'd0, code_valid};
      default: read_data = '0;
    endcase
  end

  assign read_valid = read;

  // Check that the top leaves a posted entry time to reach the table
  assert property (@(posedge clk) disable iff (!rst_n) write && (address == FT_HIGH) |-> !table_write || table_done);

endmodule
