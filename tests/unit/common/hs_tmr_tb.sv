// hs_tmr_reg and hs_vote: voted output, upset masking, rewrite on load
`timescale 1ns/1ps
module hs_tmr_tb;
  import hs_unit_pkg::*;

  localparam int WIDTH = 13;
  localparam logic [WIDTH-1:0] INIT = 13'h0A5C;

  logic clk = 0;
  logic rst_n = 0;
  logic en = 0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;

  logic [36:0] vote_a, vote_b, vote_c, vote_y;
  logic vote1_a, vote1_b, vote1_c, vote1_y;

  hs_tmr_reg #(.WIDTH(WIDTH), .INIT(INIT)) dut (.clk, .rst_n, .en, .d, .q);
  hs_vote #(.WIDTH(37)) voter (.a(vote_a), .b(vote_b), .c(vote_c), .y(vote_y));
  hs_vote #(.WIDTH(1)) voter1 (.a(vote1_a), .b(vote1_b), .c(vote1_c), .y(vote1_y));

  always #5 clk = ~clk;

  logic [WIDTH-1:0] model_q;
  bit plant_vote;

  // flips bits of one copy for a moment, as an upset would
  task automatic upset(int copy, logic [WIDTH-1:0] flip);
    logic [WIDTH-1:0] upset_value;
    case (copy)
      0: begin
        upset_value = dut.copy0.value ^ flip;
        dut.copy0.value = upset_value;
      end
      1: begin
        upset_value = dut.copy1.value ^ flip;
        dut.copy1.value = upset_value;
      end
      default: begin
        upset_value = dut.copy2.value ^ flip;
        dut.copy2.value = upset_value;
      end
    endcase
  endtask

  function automatic logic [WIDTH-1:0] copy_value(int copy);
    case (copy)
      0:       return dut.copy0.q;
      1:       return dut.copy1.q;
      default: return dut.copy2.q;
    endcase
  endfunction

  function automatic logic [36:0] majority(logic [36:0] a, logic [36:0] b, logic [36:0] c);
    logic [36:0] y;
    for (int i = 0; i < 37; i++) y[i] = (a[i] + b[i] + c[i]) >= (plant_vote && i == 3 ? 3 : 2);
    return y;
  endfunction

  initial begin
    plant_vote = planted("vote");

    // voter, every combination on one bit and random words
    for (int v = 0; v < 8; v++) begin
      {vote1_a, vote1_b, vote1_c} = 3'(v);
      #1 check_value(vote1_y, 1'(majority(37'(vote1_a), 37'(vote1_b), 37'(vote1_c))),
                     $sformatf("vote of %b", 3'(v)));
    end
    for (int n = 0; n < 2000; n++) begin
      vote_a = {$urandom, $urandom};
      vote_b = (n % 3 == 0) ? vote_a : {$urandom, $urandom};
      vote_c = {$urandom, $urandom};
      #1 check_value(vote_y, majority(vote_a, vote_b, vote_c), "vote of random words");
    end

    // reset value on every copy
    #20;
    check_value(q, planted("init") ? WIDTH'(~INIT) : INIT, "q in reset");
    @(negedge clk) rst_n = 1;
    model_q = INIT;

    // random loads and holds
    for (int n = 0; n < 500; n++) begin
      @(negedge clk);
      en = $urandom_range(0, 1);
      d = WIDTH'($urandom);
      @(posedge clk) #1;
      if (en) model_q = d;
      check_value(q, model_q, $sformatf("q after cycle %0d (en %b)", n, en));
    end

    // upset in one copy: masked, held in that copy, and rewritten by the next load of the voted value
    for (int n = 0; n < 60; n++) begin
      int copy;
      logic [WIDTH-1:0] flip;
      copy = n % 3;
      flip = WIDTH'($urandom) | 1;
      @(negedge clk) en = 0;
      if (!planted("no_upset")) upset(copy, flip);
      #1 check_value(q, model_q, $sformatf("voted q with copy %0d upset", copy));
      check_value(copy_value(copy), model_q ^ flip, $sformatf("copy %0d holds its upset", copy));
      repeat ($urandom_range(1, 3)) @(posedge clk);
      #1 check_value(q, model_q, $sformatf("voted q held with copy %0d upset", copy));
      check_value(copy_value(copy), model_q ^ flip, $sformatf("upset held until a load, copy %0d", copy));
      @(negedge clk) begin en = !planted("no_load"); d = (n % 2) ? q : ~q; end
      @(posedge clk) #1;
      model_q = d;
      check_value(q, model_q, $sformatf("q after the load following an upset of copy %0d", copy));
      check_value(dut.copy0.q, model_q, "copy 0 rewritten");
      check_value(dut.copy1.q, model_q, "copy 1 rewritten");
      check_value(dut.copy2.q, model_q, "copy 2 rewritten");
    end

    // reset in the middle returns every copy to INIT at once
    @(negedge clk) begin en = 1; d = ~INIT; end
    @(posedge clk) #2 rst_n = 0;
    #1 check_value(q, INIT, "q on asynchronous reset");
    check_value(dut.copy2.q, INIT, "copy 2 on asynchronous reset");
    @(negedge clk) rst_n = 1;
    @(posedge clk) #1 check_value(q, WIDTH'(~INIT), "load in the first cycle after reset");

    finish();
  end

  initial begin
    #1ms time_out("hs_tmr_tb");
  end

endmodule
