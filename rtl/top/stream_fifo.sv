// Stream FIFO across two clocks

module stream_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_used,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int COUNT_W = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] write_count_next;
  logic [COUNT_W-1:0] write_gray;
  logic [COUNT_W-1:0] write_gray_crossed;
  logic [COUNT_W-1:0] write_gray_synced;
  logic [COUNT_W-1:0] read_count;
  logic [COUNT_W-1:0] read_count_next;
  logic [COUNT_W-1:0] read_gray;
  logic [COUNT_W-1:0] read_gray_synced;
  logic [COUNT_W-1:0] read_count_synced;

  function automatic logic [COUNT_W-1:0] to_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    result[COUNT_W-1] = value[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write side
  // A clear empties this side at a clock edge. Each side's own reset clears it at once, and the far side
  // learns of that reset through its clear, so that neither side ever acts on a pointer cleared by the other.
  assign write_count_next = write_count + COUNT_W'(1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write && !write_clear) begin
      memory[write_count[COUNT_W-2:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(COUNT_W)) u_read_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_count_synced = from_gray(read_gray_synced);
  assign write_used = write_count - read_count_synced;

  // Read side
  assign read_count_next = read_count + COUNT_W'(1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray <= to_gray(read_count_next);
    end
  end

  // Give the write pointer a third stage, so that a write pointer cleared by the far side's reset arrives at
  // least one edge after the clear that this side takes from the same reset
  sync_2ff #(.WIDTH(COUNT_W)) u_write_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_crossed)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_synced <= '0;
    end else if (read_clear) begin
      write_gray_synced <= '0;
    end else begin
      write_gray_synced <= write_gray_crossed;
    end
  end

  assign empty = read_gray == write_gray_synced;
  assign read_data = memory[read_count[COUNT_W-2:0]];

endmodule
