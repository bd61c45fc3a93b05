// Partition register bus

// Any or every past value of a signal over a window of cycles, for the clock request check
`ifndef PAST_ANY_4
`define PAST_ANY_4(x, b) ($past(x, (b) + 1) || $past(x, (b) + 2) || $past(x, (b) + 3) || $past(x, (b) + 4))
`define PAST_ANY_16(x, b) (`PAST_ANY_4(x, b) || `PAST_ANY_4(x, (b) + 4) || `PAST_ANY_4(x, (b) + 8) \
                           || `PAST_ANY_4(x, (b) + 12))
`define PAST_ANY_64(x, b) (`PAST_ANY_16(x, b) || `PAST_ANY_16(x, (b) + 16) || `PAST_ANY_16(x, (b) + 32) \
                           || `PAST_ANY_16(x, (b) + 48))
`define PAST_ALL_4(x, b) ($past(x, (b) + 1) && $past(x, (b) + 2) && $past(x, (b) + 3) && $past(x, (b) + 4))
`define PAST_ALL_16(x, b) (`PAST_ALL_4(x, b) && `PAST_ALL_4(x, (b) + 4) && `PAST_ALL_4(x, (b) + 8) \
                           && `PAST_ALL_4(x, (b) + 12))
`define PAST_ALL_64(x, b) (`PAST_ALL_16(x, b) && `PAST_ALL_16(x, (b) + 16) && `PAST_ALL_16(x, (b) + 32) \
                           && `PAST_ALL_16(x, (b) + 48))
`endif

module partition_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [1:0]       request_partition,
  input  logic [7:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             request_done,
  output logic             read_valid,
  output logic [31:0]      read_data,
  output logic [3:0]       reg_wr,
  output logic [3:0]       reg_rd,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       reg_rvalid,
  output logic [3:0]       part_clock_request,
  input  logic [3:0]       part_clock_ready
);

  logic [3:0] selected;
  logic [3:0] gap;
  logic [1:0] last_partition;
  logic       reading;
  logic       issue;
  logic       load;
  logic       read_return;

  assign selected = 4'b0001 << request_partition;

  // Issue one access at a time, at least 8 cycles apart, once the partition clock runs
  // The clock request must still be set in the issue cycle, because it opens the root gate for the strobe's
  // cycle. part_clock_ready follows the request of the cycle before, which can have just ended.
  assign issue = request && !reading && !request_done && (gap >= 4'd7) && part_clock_ready[request_partition]
                 && part_clock_request[request_partition];
  assign read_return = reading && reg_rvalid[last_partition];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr <= 4'd0;
      reg_rd <= 4'd0;
      gap <= 4'd15;
      last_partition <= 2'd0;
      reading <= 1'b0;
      request_done <= 1'b0;
    end else begin
      reg_wr <= issue && request_write ? selected : 4'd0;
      reg_rd <= issue && !request_write ? selected : 4'd0;
      request_done <= (issue && request_write) || read_return;
      if (issue) begin
        gap <= 4'd0;
        last_partition <= request_partition;
      end else if (gap != 4'd15) begin
        gap <= gap + 4'd1;
      end
      if (issue && !request_write) begin
        reading <= 1'b1;
      end else if (read_return) begin
        reading <= 1'b0;
      end
    end
  end

  // Load the address and data while a request waits, from registers alone, so that synthesis can gate them.
  // The last load is that of the issue cycle, and the partitions take them only with reg_wr or reg_rd.
  assign load = request && !reading && !request_done;

  always_ff @(posedge clk) begin
    if (load) begin
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  // Pass the read data on as they return
  assign read_valid = read_return;
  assign read_data  = reg_rdata[last_partition];

  // Keep the partition clock requested from the request until 15 cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_clock_request <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_clock_request[p] <= (request && (request_partition == 2'(p)))
                                 || ((last_partition == 2'(p)) && (reading || (gap < 4'd14)));
      end
    end
  end

  // Check each clock request against the access that it covers
  // A partition's clock is requested from the cycle after an access to it waits, while a read from it waits for
  // its data, and for 14 cycles after the strobe of an access to it, which the next access's strobe cuts short.
`define STROBE(p) (reg_wr[p] || reg_rd[p])
`define WITHIN_14(x) (`PAST_ANY_4(x, 0) || `PAST_ANY_4(x, 4) || `PAST_ANY_4(x, 8) || $past(x, 13) || $past(x, 14))

  for (genvar p = 0; p < 4; p++) begin : g_request_check
    clock_request_held: assert property (@(posedge clk) disable iff (!rst_n)
      `PAST_ALL_16(rst_n, 0) && ($past(request && (request_partition == 2'(p)))
                                 || $past(reading && (last_partition == 2'(p)))
                                 || (`WITHIN_14(`STROBE(p)) && !`WITHIN_14((|(reg_wr | reg_rd)) && !`STROBE(p))))
      |-> part_clock_request[p]);

    clock_request_dropped: assert property (@(posedge clk) disable iff (!rst_n)
      `PAST_ALL_16(rst_n, 0) && !$past(request && (request_partition == 2'(p)))
      && !$past(reading && (last_partition == 2'(p))) && !`WITHIN_14(`STROBE(p))
      |-> !part_clock_request[p]);
  end

`undef STROBE
`undef WITHIN_14

endmodule
