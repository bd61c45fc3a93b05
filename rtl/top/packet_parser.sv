// Configuration packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        fifo_empty,
  input  logic [32:0] fifo_data,
  output logic        fifo_read,
  input  logic        bist_running,
  output logic        register_write,
  output logic [4:0]  register_address,
  output logic [31:0] register_data,
  input  logic [31:0] register_read_data,
  output logic        bus_request,
  output logic        bus_write,
  output logic [1:0]  bus_partition,
  output logic [7:0]  bus_address,
  output logic [31:0] bus_data,
  input  logic        bus_done,
  input  logic        bus_read_valid,
  input  logic [31:0] bus_read_data,
  output logic        response,
  output logic [31:0] response_header,
  output logic [31:0] response_data,
  input  logic        response_taken
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] ERROR_OPCODE = 8'h01;
  localparam logic [7:0] ERROR_LENGTH = 8'h02;
  localparam logic [7:0] ERROR_BIST = 8'h03;
  localparam logic [7:0] ERROR_ADDRESS = 8'h04;
  localparam logic [7:0] FT_HIGH = 8'h04;

  typedef enum logic [2:0] {
    HEADER,
    WRITE,
    READ,
    RESPOND,
    DISCARD
  } state_t;

  state_t      state;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic        word_taken;
  logic [31:0] header;
  logic [15:0] address;
  logic [7:0]  opcode;
  logic        top_mapped;
  logic        partition_mapped;
  logic        refused;
  logic        top_access;
  logic        partition_access;
  logic        write_word;
  logic        read_word;
  logic        fail;
  logic [7:0]  fail_code;
  logic        open_after_fail;
  logic        discard_after;
  logic        response_error;
  logic [2:0]  response_code;
  logic [15:0] response_address;

  // Hold the next word of the FIFO in a register
  assign fifo_read = !clear && !fifo_empty && (!word_valid || word_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (clear) begin
      word_valid <= 1'b0;
    end else if (fifo_read) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      word <= fifo_data[31:0];
      word_last <= fifo_data[32];
    end
  end

  // Decode the address of the current access
  assign opcode = word[31:24];
  assign top_mapped = (address[15:5] == 11'd0) && ((address[4:0] <= 5'h0C) || ((address[4:0] >= 5'h10) && (address[4:0] <= 5'h14)));
  assign partition_mapped = address[15:10] == 6'b000100;
  assign refused = partition_mapped && (address[7:0] == FT_HIGH) && bist_running;

  assign register_address = address[4:0];
  assign register_data = word;
  assign bus_partition = address[9:8];
  assign bus_address = address[7:0];
  assign bus_data = word;

  // Carry out one word, or one read, at a time
  assign write_word = (state == WRITE) && word_valid;
  assign read_word = state == READ;
  assign top_access = top_mapped && !refused;
  assign partition_access = partition_mapped && !refused;
  assign register_write = !clear && write_word && top_access;
  assign bus_request = !clear && (write_word || read_word) && partition_access;
  assign bus_write = state == WRITE;

  always_comb begin
    word_taken = 1'b0;
    fail = 1'b0;
    fail_code = ERROR_ADDRESS;
    open_after_fail = 1'b0;
    case (state)
      HEADER: begin
        word_taken = word_valid;
        if (word_valid) begin
          if (opcode == OP_WRITE) begin
            fail = word_last;
            fail_code = ERROR_LENGTH;
          end else if (opcode == OP_READ) begin
            fail = !word_last;
            fail_code = ERROR_LENGTH;
            open_after_fail = !word_last;
          end else begin
            fail = 1'b1;
            fail_code = ERROR_OPCODE;
            open_after_fail = !word_last;
          end
        end
      end
      WRITE: begin
        if (word_valid) begin
          fail = !top_access && !partition_access;
          fail_code = refused ? ERROR_BIST : ERROR_ADDRESS;
          open_after_fail = !word_last;
          word_taken = fail || top_access || bus_done;
        end
      end
      READ: begin
        fail = !top_access && !partition_access;
        fail_code = ERROR_ADDRESS;
      end
      DISCARD: begin
        word_taken = word_valid;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      response <= 1'b0;
      discard_after <= 1'b0;
    end else if (clear) begin
      state <= HEADER;
      response <= 1'b0;
      discard_after <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (fail) begin
            state <= RESPOND;
            response <= 1'b1;
            discard_after <= open_after_fail;
          end else if (word_valid) begin
            state <= opcode == OP_WRITE ? WRITE : READ;
          end
        end
        WRITE: begin
          if (fail) begin
            state <= RESPOND;
            response <= 1'b1;
            discard_after <= open_after_fail;
          end else if (word_taken && word_last) begin
            state <= HEADER;
          end
        end
        READ: begin
          if (fail || top_access || bus_done) begin
            state <= RESPOND;
            response <= 1'b1;
            discard_after <= 1'b0;
          end
        end
        RESPOND: begin
          if (response_taken) begin
            state <= discard_after ? DISCARD : HEADER;
            response <= 1'b0;
          end
        end
        DISCARD: begin
          if (word_valid && word_last) begin
            state <= HEADER;
          end
        end
        default: state <= HEADER;
      endcase
    end
  end

  // Step the address through a write burst
  always_ff @(posedge clk) begin
    if ((state == HEADER) && word_valid) begin
      header <= word;
      address <= word[15:0];
    end else if (write_word && word_taken && !fail) begin
      address <= address + 16'd1;
    end
  end

  // Form the response packet
  // Partition read data are taken as they return, a cycle before bus_done, because the bus keeps no copy.
  // The response is not offered before bus_done, so the early load is never seen.
  always_ff @(posedge clk) begin
    if (fail) begin
      response_error <= 1'b1;
      response_code <= 3'(fail_code);
      response_address <= state == HEADER ? word[15:0] : header[15:0];
    end else if (read_word && (top_access || bus_done)) begin
      response_error <= 1'b0;
      response_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (fail) begin
      response_data <= state == HEADER ? word : header;
    end else if (read_word && top_access) begin
      response_data <= register_read_data;
    end else if (read_word && bus_read_valid) begin
      response_data <= bus_read_data;
    end
  end

  assign response_header = response_error ? {8'hE0, 5'd0, response_code, response_address}
                                          : {8'h82, 8'd0, response_address};

endmodule
