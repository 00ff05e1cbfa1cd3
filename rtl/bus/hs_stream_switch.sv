// Valid/ready switch from N sources to M sinks. Each source names its
// sink with every transfer, and each sink holds its transfer in an output
// register, so a source keeps its own order at each sink.
module hs_stream_switch #(
  parameter int SOURCES = 4,
  parameter int SINKS   = 2,
  parameter int WIDTH   = 8,
  localparam int SINK_BITS   = SINKS > 1 ? $clog2(SINKS) : 1,
  localparam int SOURCE_BITS = SOURCES > 1 ? $clog2(SOURCES) : 1
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [SOURCES-1:0]                  in_valid,
  output logic [SOURCES-1:0]                  in_ready,
  input  logic [SOURCES-1:0][WIDTH-1:0]       in_data,
  input  logic [SOURCES-1:0][SINK_BITS-1:0]   in_sink,

  output logic [SINKS-1:0]                    out_valid,
  input  logic [SINKS-1:0]                    out_ready,
  output logic [SINKS-1:0][WIDTH-1:0]         out_data
);

  // One transfer a cycle in all: a single round robin over the sources
  // whose sink can take a word, and one multiplexer feeding every sink's
  // output register. The flow engines need far less than a word a cycle.
  logic [SOURCES-1:0]     request;
  logic [SOURCE_BITS-1:0] last, winner;
  logic                   found;
  logic [SINKS-1:0]       holding, load, free;
  logic [WIDTH-1:0]       chosen;

  assign free = ~holding | out_ready;

  always_comb
    for (int i = 0; i < SOURCES; i++)
      request[i] = in_valid[i] && free[SINKS == 1 ? 0 : int'(in_sink[i])];

  always_comb begin
    found  = 1'b0;
    winner = last;
    for (int k = 1; k <= SOURCES; k++) begin
      logic [SOURCE_BITS-1:0] candidate;
      candidate = SOURCE_BITS'((int'(last) + k) % SOURCES);
      if (!found && request[candidate]) begin
        found  = 1'b1;
        winner = SOURCE_BITS'(candidate);
      end
    end
  end

  hs_tmr_reg #(.WIDTH(SOURCE_BITS)) last_winner (
    .clk, .rst_n, .en(found && rst_n), .d(winner), .q(last)
  );

  always_comb
    for (int i = 0; i < SOURCES; i++) in_ready[i] = rst_n && found && 32'(winner) == i;

  assign chosen = in_data[winner];

  for (genvar s = 0; s < SINKS; s++) begin : sink
    logic [WIDTH-1:0] held;

    assign load[s] = rst_n && found && (SINKS == 1 || 32'(in_sink[winner]) == s);

    hs_tmr_reg #(.WIDTH(1)) output_valid (
      .clk, .rst_n, .en(load[s] || out_ready[s]), .d(load[s]), .q(holding[s])
    );

    always_ff @(posedge clk)
      if (load[s]) held <= chosen;

    assign out_valid[s] = holding[s] && rst_n;
    assign out_data[s]  = held;
  end

endmodule
