// Packet decoder

module packet_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             scan_en,
  input  logic             cfg_tvalid,
  output logic             cfg_tready,
  input  logic [31:0]      cfg_tdata,
  input  logic             cfg_tlast,
  output logic             sts_tvalid,
  input  logic             sts_tready,
  output logic [31:0]      sts_tdata,
  output logic             sts_tlast,
  output logic             control_run,
  output logic [15:0]      code_len,
  output logic [23:0]      chip_step,
  output logic [23:0]      car_step,
  output logic [23:0]      det_threshold,
  output logic [15:0]      check_threshold,
  output logic [23:0]      lock_threshold,
  output logic [15:0]      loop_gains,
  output logic [7:0]       pullin_dumps,
  output logic [7:0]       loss_dumps,
  output logic [6:0]       frame_steps,
  output logic [7:0]       step_periods,
  input  logic [2:0]       state,
  input  logic             det_present,
  input  logic             check_failed,
  input  logic             bist_running,
  input  logic [31:0]      periods,
  input  logic [23:0]      det_level,
  input  logic [23:0]      prompt,
  input  logic [15:0]      mismatches,
  output logic [3:0]       reg_wr,
  output logic [3:0]       reg_rd,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       reg_rvalid,
  output logic [3:0]       part_clock_request,
  input  logic [3:0]       part_clock_ready
);

  logic        host_reset_stretched_n;
  logic        host_reset_seen_n;
  logic        host_acknowledged;
  logic        fifo_reset;
  logic        core_hold;
  logic        fifo_reset_seen;
  logic        host_waiting;
  logic        host_acknowledge;
  logic        host_hold;
  logic        config_write;
  logic [32:0] config_write_data;
  logic [2:0]  config_used;
  logic        config_read;
  logic [32:0] config_read_data;
  logic        config_empty;
  logic        status_write;
  logic [32:0] status_write_data;
  logic [2:0]  status_used;
  logic        status_read;
  logic [32:0] status_read_data;
  logic        status_empty;
  logic        register_write;
  logic [4:0]  register_address;
  logic [31:0] register_data;
  logic [31:0] register_read_data;
  logic        bus_request;
  logic        bus_write;
  logic [1:0]  bus_partition;
  logic [7:0]  bus_address;
  logic [31:0] bus_data;
  logic        bus_done;
  logic        bus_read_valid;
  logic [31:0] bus_read_data;
  logic        response;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic        response_taken;

  // Reset both FIFOs as a unit from either domain
  // Each side is reset at once by its own domain's reset and cleared at a clock edge while the other domain's
  // reset is seen, so that the stream pins change only on host_clk and the register strobes only on clk. The
  // core holds its side until the host has seen the request, so that neither side restarts against pointers
  // that the other has yet to clear.
  reset_sync u_host_reset_sync (
    .clk(clk),
    .rst_in_n(host_rst_n),
    .rst_n(host_reset_stretched_n)
  );

  sync_2ff u_host_reset_seen (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_reset_stretched_n),
    .q(host_reset_seen_n)
  );

  sync_2ff u_host_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_acknowledge),
    .q(host_acknowledged)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reset <= 1'b1;
    end else if (!host_reset_seen_n) begin
      fifo_reset <= 1'b1;
    end else if (host_acknowledged) begin
      fifo_reset <= 1'b0;
    end
  end

  assign core_hold = fifo_reset || !host_reset_seen_n;

  // Hold the host side while the core's request is seen, and after a host reset until it has been seen
  sync_2ff u_fifo_reset_sync (
    .clk(host_clk),
    .rst_n(host_rst_n),
    .d(fifo_reset),
    .q(fifo_reset_seen)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_waiting <= 1'b1;
      host_acknowledge <= 1'b0;
    end else begin
      if (fifo_reset_seen) begin
        host_waiting <= 1'b0;
      end
      host_acknowledge <= fifo_reset_seen;
    end
  end

  assign host_hold = host_waiting || fifo_reset_seen;

  // Take the BIST flag through a register of its own, because it comes from the far end of the die. BIST touches
  // no SRAM until 32 cycles after the flag rises, so a frame-table write accepted one cycle late still lands first.
  logic bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
    end else begin
      bist_busy <= bist_running;
    end
  end

  // Host side
  host_interface u_host_interface (
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .hold(host_hold),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .cfg_tdata(cfg_tdata),
    .cfg_tlast(cfg_tlast),
    .sts_tvalid(sts_tvalid),
    .sts_tready(sts_tready),
    .sts_tdata(sts_tdata),
    .sts_tlast(sts_tlast),
    .config_write(config_write),
    .config_data(config_write_data),
    .config_used(config_used),
    .status_read(status_read),
    .status_data(status_read_data),
    .status_empty(status_empty)
  );

  stream_fifo #(.WIDTH(33)) u_config_fifo (
    .write_clk(host_clk),
    .write_rst_n(host_rst_n),
    .write_clear(host_hold),
    .write(config_write),
    .write_data(config_write_data),
    .write_used(config_used),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_clear(core_hold),
    .read(config_read),
    .read_data(config_read_data),
    .empty(config_empty)
  );

  stream_fifo #(.WIDTH(33)) u_status_fifo (
    .write_clk(clk),
    .write_rst_n(rst_n),
    .write_clear(core_hold),
    .write(status_write),
    .write_data(status_write_data),
    .write_used(status_used),
    .read_clk(host_clk),
    .read_rst_n(host_rst_n),
    .read_clear(host_hold),
    .read(status_read),
    .read_data(status_read_data),
    .empty(status_empty)
  );

  // Core side
  packet_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .clear(core_hold),
    .fifo_empty(config_empty),
    .fifo_data(config_read_data),
    .fifo_read(config_read),
    .bist_running(bist_busy),
    .register_write(register_write),
    .register_address(register_address),
    .register_data(register_data),
    .register_read_data(register_read_data),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_partition(bus_partition),
    .bus_address(bus_address),
    .bus_data(bus_data),
    .bus_done(bus_done),
    .bus_read_valid(bus_read_valid),
    .bus_read_data(bus_read_data),
    .response(response),
    .response_header(response_header),
    .response_data(response_data),
    .response_taken(response_taken)
  );

  top_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(register_write),
    .write_address(register_address),
    .write_data(register_data),
    .read_address(register_address),
    .read_data(register_read_data),
    .control_run(control_run),
    .code_len(code_len),
    .chip_step(chip_step),
    .car_step(car_step),
    .det_threshold(det_threshold),
    .check_threshold(check_threshold),
    .lock_threshold(lock_threshold),
    .loop_gains(loop_gains),
    .pullin_dumps(pullin_dumps),
    .loss_dumps(loss_dumps),
    .frame_steps(frame_steps),
    .step_periods(step_periods),
    .state(state),
    .det_present(det_present),
    .bist_running(bist_busy),
    .check_failed(check_failed),
    .periods(periods),
    .det_level(det_level),
    .prompt(prompt),
    .mismatches(mismatches)
  );

  partition_bus u_partition_bus (
    .clk(clk),
    .rst_n(rst_n),
    .request(bus_request),
    .request_write(bus_write),
    .request_partition(bus_partition),
    .request_address(bus_address),
    .request_data(bus_data),
    .request_done(bus_done),
    .read_valid(bus_read_valid),
    .read_data(bus_read_data),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_rvalid(reg_rvalid),
    .part_clock_request(part_clock_request),
    .part_clock_ready(part_clock_ready)
  );

  status_generator u_status_generator (
    .clk(clk),
    .rst_n(rst_n),
    .clear(core_hold),
    .response(response),
    .response_header(response_header),
    .response_data(response_data),
    .response_taken(response_taken),
    .state(state),
    .periods(periods),
    .fifo_write(status_write),
    .fifo_data(status_write_data),
    .fifo_used(status_used)
  );

endmodule
