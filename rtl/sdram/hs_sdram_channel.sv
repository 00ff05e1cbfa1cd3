// One SDRAM channel of the flow table: requests from the flow engine in clk_flow, the controller
// and its three parts in clk_sys. Requests cross as 64-bit words, the header twice and for a
// write four data words, and each read slot comes back as four data words and a trailer. The scheduler
// reserves response FIFO space for a whole read before it opens the row, and the flow side
// returns the space one slot at a time through a toggle.
module hs_sdram_channel
  import hs_pkg::*;
  import hs_sdram_pkg::*;
#(
  parameter int POWER_UP     = POWER_UP_CYCLES,
  parameter bit CLEAR_TABLE  = 1'b1,
  parameter int READ_CAPTURE = 5
) (
  // flow engine side
  input  logic          clk_flow,
  input  logic          rst_flow_n,
  input  logic          req_valid,
  output logic          req_ready,
  input  mem_request_t  req,
  output logic          resp_valid,
  input  logic          resp_ready,
  output mem_response_t resp,
  output logic [1:0]    flow_events,

  // controller side
  input  logic          clk_sys,
  input  logic          rst_sys_n,
  input  logic          clk_sdram_out,
  output logic          init_done,
  output logic [9:0]    events,

  // pins
  output logic          sdram_clk,
  output logic          sdram_cke,
  output logic          sdram_cs_n,
  output logic          sdram_ras_n,
  output logic          sdram_cas_n,
  output logic          sdram_we_n,
  output logic [1:0]    sdram_ba,
  output logic [11:0]   sdram_a,
  inout  wire  [39:0]   sdram_dq,
  output logic [4:0]    sdram_dqm
);

  // resets: the links restart when either side is reset
  logic both_n;
  logic flow_link_rst_n;

  assign both_n = rst_flow_n && rst_sys_n;

  hs_reset_sync flow_link_reset (.clk(clk_flow), .rst_in_n(both_n), .rst_n(flow_link_rst_n));

  // The clk_sys side takes both resets through synchronizers that assert as well as release on
  // a clk_sys edge. The scheduler sums the intake's commits into its queue tails, and the pins
  // must change only on an edge, so a reset that arrived in mid-cycle could leave their copies
  // apart or cut a command. A flag cleared by each reset feeds the synchronizer, because the
  // reset nets themselves must stay asynchronous.
  logic sys_up, flow_up;
  logic sys_rst_n, flow_seen_n, intake_rst_n;

  hs_tmr_reg #(.WIDTH(1)) sys_flag (.clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1), .d(1'b1), .q(sys_up));
  hs_tmr_reg #(.WIDTH(1)) flow_flag (.clk(clk_sys), .rst_n(rst_flow_n), .en(1'b1), .d(1'b1), .q(flow_up));

  hs_sync #(.WIDTH(2), .CONFIG_START(1'b1)) reset_edges (
    .clk(clk_sys), .rst_n(1'b1), .d({sys_up, flow_up}), .q({sys_rst_n, flow_seen_n})
  );

  assign intake_rst_n = sys_rst_n && flow_seen_n;

  // Queued reads are marked stale while the flow side is in reset. For 16 cycles after the
  // reset ends, or after a reset of this side, no read is started, so the response credits can
  // be counted afresh.
  logic [4:0] quiet_count;
  logic       flow_quiet;

  hs_tmr_reg #(.WIDTH(6), .INIT({1'b1, 5'd16})) quiet_counter (
    .clk(clk_sys), .rst_n(sys_rst_n), .en(1'b1),
    .d(!intake_rst_n ? {1'b1, 5'd16} : {quiet_count > 5'd1, quiet_count != 5'd0 ? quiet_count - 5'd1 : 5'd0}),
    .q({flow_quiet, quiet_count})
  );

  // table state seen in clk_flow
  logic channel_ready;

  hs_sync #(.WIDTH(1)) ready_sync (.clk(clk_flow), .rst_n(flow_link_rst_n), .d(init_done), .q(channel_ready));

  // request crossing
  logic        request_push_valid, request_push_ready;
  logic [63:0] request_push_data;
  logic        request_pop_valid, request_pop_ready;
  logic [63:0] request_pop_data;
  logic        request_corrected, request_uncorrectable;

  hs_sdram_request_link request_link (
    .clk(clk_flow), .rst_n(flow_link_rst_n), .channel_ready,
    .req_valid, .req_ready, .req,
    .fifo_valid(request_push_valid), .fifo_ready(request_push_ready), .fifo_data(request_push_data)
  );

  hs_async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) request_fifo (
    .wclk(clk_flow), .wrst_n(rst_flow_n), .wvalid(request_push_valid), .wready(request_push_ready),
    .wdata(request_push_data),
    .rclk(clk_sys), .rrst_n(sys_rst_n), .rvalid(request_pop_valid), .rready(request_pop_ready),
    .rdata(request_pop_data), .corrected(request_corrected), .uncorrectable(request_uncorrectable)
  );

  // intake and store
  logic [3:0]                       queue_space;
  logic [3:0][QUEUE_DEPTH_LOG2-1:0] queue_tail;
  logic                             commit, commit_write;
  logic [1:0]                       commit_bank;
  logic                             store_write, store_read;
  logic [STORE_ADDRESS-1:0]         store_write_address, store_read_address;
  logic [STORE_WIDTH-1:0]           store_write_data, store_read_data;
  logic [2:0]                       intake_events;

  hs_sdram_intake intake (
    .clk(clk_sys), .rst_n(intake_rst_n),
    .fifo_valid(request_pop_valid), .fifo_ready(request_pop_ready), .fifo_data(request_pop_data),
    .fifo_corrected(request_corrected), .fifo_uncorrectable(request_uncorrectable),
    .queue_space, .queue_tail, .commit, .commit_bank, .commit_write,
    .store_write, .store_address(store_write_address), .store_data(store_write_data),
    .events(intake_events)
  );

  hs_sdram_store store (
    .clk(clk_sys),
    .write(store_write), .write_address(store_write_address), .write_data(store_write_data),
    .read(store_read), .read_address(store_read_address), .read_data(store_read_data)
  );

  // response credits returned from clk_flow
  logic credit_toggle;
  logic credit_seen;
  logic credit_previous;
  logic credit_return;

  hs_sync #(.WIDTH(1)) credit_sync (.clk(clk_sys), .rst_n(sys_rst_n), .d(credit_toggle), .q(credit_seen));

  hs_tmr_reg #(.WIDTH(1)) credit_edge (
    .clk(clk_sys), .rst_n(sys_rst_n), .en(1'b1), .d(credit_seen), .q(credit_previous)
  );

  assign credit_return = credit_seen != credit_previous;

  // scheduler and pins
  logic              cke;
  command_t          command;
  logic [1:0]        ba;
  logic [11:0]       address;
  logic [4:0]        dqm;
  logic [39:0]       dq_out, dq_in;
  logic              dq_drive;
  logic              expect_valid;
  logic              expect_drop;
  logic [2:0]        expect_beat;
  logic [7:0]        expect_check;
  response_trailer_t expect_fields;
  logic [2:0]        scheduler_events;

  hs_sdram_scheduler #(
    .POWER_UP(POWER_UP), .CLEAR_TABLE(CLEAR_TABLE), .READ_CAPTURE(READ_CAPTURE)
  ) scheduler (
    .clk(clk_sys), .rst_n(sys_rst_n), .flow_reset(!intake_rst_n), .flow_quiet,
    .queue_space, .queue_tail, .commit, .commit_bank, .commit_write,
    .store_read, .store_read_address, .store_read_data,
    .credit_return,
    .cke, .command, .ba, .address, .dqm, .dq_out, .dq_drive,
    .expect_valid, .expect_beat, .expect_check, .expect_fields, .expect_drop,
    .init_done, .events(scheduler_events)
  );

  hs_sdram_io io (
    .clk(clk_sys), .clk_sdram_out,
    .cke, .command, .ba, .address, .dqm, .dq_out, .dq_drive, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm
  );

  // response crossing
  logic        response_push_valid, response_push_ready;
  logic [63:0] response_push_data;
  logic        response_pop_valid, response_pop_ready;
  logic [63:0] response_pop_data;
  logic        response_corrected, response_uncorrectable;
  logic [3:0]  read_events;
  logic [1:0]  link_events;

  hs_sdram_read_path read_path (
    .clk(clk_sys), .rst_n(sys_rst_n), .flow_quiet,
    .dq_in, .expect_valid, .expect_beat, .expect_check, .expect_fields, .expect_drop,
    .fifo_valid(response_push_valid), .fifo_ready(response_push_ready), .fifo_data(response_push_data),
    .events(read_events)
  );

  hs_async_fifo #(.WIDTH(64), .DEPTH_LOG2(RESPONSE_FIFO_LOG2)) response_fifo (
    .wclk(clk_sys), .wrst_n(sys_rst_n), .wvalid(response_push_valid), .wready(response_push_ready),
    .wdata(response_push_data),
    .rclk(clk_flow), .rrst_n(rst_flow_n), .rvalid(response_pop_valid), .rready(response_pop_ready),
    .rdata(response_pop_data), .corrected(response_corrected), .uncorrectable(response_uncorrectable)
  );

  hs_sdram_response_link response_link (
    .clk(clk_flow), .rst_n(flow_link_rst_n),
    .fifo_valid(response_pop_valid), .fifo_ready(response_pop_ready), .fifo_data(response_pop_data),
    .fifo_corrected(response_corrected), .fifo_uncorrectable(response_uncorrectable),
    .resp_valid, .resp_ready, .resp,
    .credit_toggle, .events(link_events)
  );

  // events in clk_sys
  assign events = {
    read_events[3],
    scheduler_events[2],
    scheduler_events[1],
    scheduler_events[0],
    intake_events[2],
    intake_events[1],
    intake_events[0],
    read_events[2],
    read_events[1],
    read_events[0]
  };

  assign flow_events = link_events;

endmodule
