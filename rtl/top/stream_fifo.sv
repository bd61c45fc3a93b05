// Stream FIFO across two clocks

module stream_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] memory [8];
  logic [3:0]       write_count;
  logic [3:0]       write_count_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_synced;
  logic [3:0]       read_count;
  logic [3:0]       read_count_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_synced;
  logic [3:0]       read_count_synced;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      memory[write_count[2:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_count_synced = from_gray(read_gray_synced);
  assign write_used = write_count - read_count_synced;

  // Read side
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray <= to_gray(read_count_next);
    end
  end

  sync_2ff #(.WIDTH(4)) u_write_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign read_data = memory[read_count[2:0]];

endmodule
