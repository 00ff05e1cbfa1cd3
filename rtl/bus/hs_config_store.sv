// Configuration store of the register bus. The configuration and the rule
// staging words live in a block RAM with SECDED. A sequencer sends the
// configuration a group at a time to the triplicated copies in clk_sys and
// clk_flow: it fills the transfer register from the group's words, seals it
// with a parity bit and offers it by a toggle handshake, written groups
// first and the rest in turn, and scrubs one RAM word between groups.
// Between groups it also moves a staged rule to the policy port or a rule
// read back into the RAM.
module hs_config_store
  import hs_ecc_pkg::*;
  import hs_bus_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_valid,
  input  logic [6:0]                write_address,
  input  logic [31:0]               write_data,
  input  logic                      control_written,
  input  logic                      ports_enabled,

  input  logic                      read_valid,
  input  logic [6:0]                read_address,
  output logic                      read_done,
  output logic [31:0]               read_data,

  // RULE_DATA0..5 to the policy port, and a rule read back into the RAM
  input  logic                      rule_fetch,
  output logic                      rule_fetched,
  input  logic                      rule_idle,
  input  logic                      rule_keep,
  input  logic [5:0][31:0]          rule_returned,
  output logic                      rule_busy,

  output logic [TRANSFER_BITS-1:0]  transfer,
  output logic [3:0]                transfer_group,
  output logic                      transfer_parity,
  output logic [1:0]                request,
  input  logic [1:0]                acknowledge,

  output logic                      corrected,
  output logic                      uncorrectable
);

  // Only 72 words are stored, so the init pass is over before an SPI read
  // at 10 MHz can reach its address byte.
  localparam int WORDS     = 128;
  localparam int STORED    = 72;
  localparam int RULE_WORD = 64;

  // word tables
  function automatic int group_of(int a);
    if (a <= 2)  return G_CONTROL;
    if (a <= 7)  return G_HASH_KEY;
    if (a <= 9)  return G_NAT_ADDR;
    if (a <= 21) return G_INSIDE_MAC + (a - 10) / 2;
    if (a <= 24) return G_CYCLES;
    if (a <= 28) return G_TIMEOUT;
    if (a <= 31) return G_TIMEOUT + 1;
    return G_GUARD + (a - 32) / 5;
  endfunction

  // values spread over several registers: the earlier registers go to a
  // shadow and the last one commits them
  function automatic int shadow_of(int a);
    if (a >= 3 && a <= 6)                return a + 49;
    if (a >= 10 && a <= 21 && a % 2 == 0) return 56 + (a - 10) / 2;
    return 0;
  endfunction

  function automatic logic commits(int a);
    return a == 7 || (a >= 11 && a <= 21 && a % 2 == 1);
  endfunction

  // commit flags are kept for the hash key and the six MAC addresses only
  localparam int COMMIT_FLAGS = 7;

  function automatic logic [2:0] commit_flag(logic [3:0] g);
    return g == 4'(G_HASH_KEY) ? 3'd0 : 3'(g - 4'd2);
  endfunction

  function automatic logic [31:0] mask_of(int a);
    if (a >= RULE_WORD && a < RULE_WORD + 8) return 32'hFFFF_FFFF;
    if (a == 0)                    return 32'h0000_00FF;
    if (a == 1)                    return 32'h0000_0003;
    if (a == 7)                    return 32'h0000_00FF;
    if (a >= 10 && a <= 21)        return a % 2 == 0 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    if (a >= 25 && a <= 31)        return 32'h0000_FFFF;
    if (a >= 32 && a <= 51)        return (a - 32) % 5 == 4 ? 32'h0000_FFFF : 32'h0001_FFFF;
    if (a >= 52 || a == 2)         return 32'h0000_0000;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] default_of(int a);
    case (a)
      0:  return 32'h0000_00B1;
      22: return 32'd90_000_000;
      23: return 32'd680;
      24: return 32'd90_000;
      25: return 32'd30;
      26: return 32'd7440;
      27: return 32'd120;
      28: return 32'd10;
      29: return 32'd30;
      30: return 32'd180;
      31: return 32'd30;
      default:
        // guard limits open, so the guards throttle nothing until set
        if (a >= 32 && a <= 51 && (a - 32) % 5 >= 1 && (a - 32) % 5 <= 3) return 32'h0001_FFFF;
        else return 32'd0;
    endcase
  endfunction

  typedef logic [WORDS-1:0][3:0]  group_table_t;
  typedef logic [WORDS-1:0][6:0]  address_table_t;
  typedef logic [WORDS-1:0][31:0] word_table_t;

  function automatic group_table_t group_table();
    for (int a = 0; a < WORDS; a++) group_table[a] = a < 52 ? 4'(group_of(a)) : 4'd0;
  endfunction

  function automatic address_table_t shadow_table();
    for (int a = 0; a < WORDS; a++) shadow_table[a] = 7'(shadow_of(a));
  endfunction

  function automatic logic [WORDS-1:0] commit_table();
    for (int a = 0; a < WORDS; a++) commit_table[a] = commits(a);
  endfunction

  function automatic word_table_t mask_table();
    for (int a = 0; a < WORDS; a++) mask_table[a] = mask_of(a);
  endfunction

  function automatic word_table_t default_table();
    for (int a = 0; a < WORDS; a++) default_table[a] = default_of(a) & mask_of(a);
  endfunction

  localparam group_table_t   GROUP_OF  = group_table();
  localparam address_table_t SHADOW_OF = shadow_table();
  localparam logic [WORDS-1:0] COMMITS = commit_table();
  localparam word_table_t    MASKS     = mask_table();
  localparam word_table_t    DEFAULTS  = default_table();

  // first word and last step of each group
  typedef logic [CONFIG_GROUPS-1:0][6:0] base_table_t;
  typedef logic [CONFIG_GROUPS-1:0][2:0] last_table_t;

  function automatic base_table_t base_table();
    for (int g = 0; g < CONFIG_GROUPS; g++) begin
      base_table[g] = '0;
      for (int a = 51; a >= 0; a--)
        if (group_of(a) == g) base_table[g] = 7'(a);
    end
  endfunction

  function automatic last_table_t last_table();
    base_table_t bases;
    bases = base_table();
    for (int g = 0; g < CONFIG_GROUPS; g++) begin
      last_table[g] = '0;
      for (int a = 0; a < 52; a++)
        if (group_of(a) == g) last_table[g] = 3'(a - int'(bases[g]));
    end
  endfunction

  localparam base_table_t BASE = base_table();
  localparam last_table_t LAST = last_table();

  // ------------------------------------------------------------ sequencer

  localparam logic [2:0] INIT = 3'd0, PICK = 3'd1, FILL = 3'd2, DRAIN = 3'd3, SEAL = 3'd4, OFFER = 3'd5,
                         FETCH = 3'd6, KEEP = 3'd7;

  logic [2:0]               phase, phase_next;
  logic [3:0]               group, group_next;
  logic [2:0]               step, step_next;
  logic [6:0]               scrub, scrub_next;
  logic                     dirty, dirty_next;
  logic [3:0]               dirty_group, dirty_group_next;
  logic [COMMIT_FLAGS-1:0]  commit, commit_next;
  logic                     bad, bad_next;
  logic [1:0]               rule_pending, rule_pending_next;
  logic [1:0]               acknowledge_seen, offered;

  // RAM, read one cycle after its address
  (* ram_style = "block", no_rw_check *) logic [39:0] ram [STORED];

  logic [6:0]       ram_read_address, ram_write_address;
  logic [39:0]      ram_word;
  logic             ram_read, ram_write;
  logic [31:0]      ram_write_data;
  secded72_result_t decoded;

  always_ff @(posedge clk)
    if (ram_write) ram[ram_write_address] <= {secded72_check({32'd0, ram_write_data}), ram_write_data};

  always_ff @(posedge clk)
    if (ram_read) ram_word <= ram[ram_read_address];

  assign decoded = bus_word_decode(ram_word);

  logic [6:0]  fill_address;
  logic        fill_copy, fill_issue;
  logic [31:0] slot_value;

  // what the word being read is for
  localparam logic [2:0] FOR_NONE = 3'd0, FOR_REGISTER = 3'd1, FOR_FILL = 3'd2, FOR_SCRUB = 3'd3,
                         FOR_RULE = 3'd4;

  logic [2:0] issue_for, result_for;
  logic [2:0] result_step;
  logic [6:0] result_address;
  logic       result_copy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      result_for  <= FOR_NONE;
      result_step <= '0;
      result_copy <= 1'b0;
    end else begin
      result_for  <= issue_for;
      result_step <= step;
      result_copy <= fill_copy;
    end

  // a fill writes back to the live word of its step, a scrub to the word
  // the walk has just passed
  assign result_address = result_for == FOR_FILL ? BASE[group] + 7'(result_step) :
                          scrub == '0 ? 7'(STORED - 1) : scrub - 1'b1;

  assign read_done = result_for == FOR_REGISTER;
  assign read_data = decoded.data[31:0];

  // register writes, a shadowed register to its shadow
  logic       write_shadowed;
  logic [6:0] write_target;

  assign write_shadowed = SHADOW_OF[write_address] != '0;
  assign write_target   = write_shadowed ? SHADOW_OF[write_address] : write_address;

  // the word of the current fill step, from the shadow when it commits
  assign fill_address = BASE[group] + 7'(step);
  assign fill_copy    = commit[commit_flag(group)] && SHADOW_OF[fill_address] != '0;
  assign fill_issue   = phase == FILL && !read_valid && !write_valid;

  always_comb begin
    issue_for        = FOR_NONE;
    ram_read_address = scrub;
    if (read_valid) begin
      issue_for        = FOR_REGISTER;
      ram_read_address = read_address;
    end else if (fill_issue) begin
      issue_for        = FOR_FILL;
      ram_read_address = fill_copy ? SHADOW_OF[fill_address] : fill_address;
    end else if (phase == PICK && rule_pending == 2'b00) begin
      issue_for        = FOR_SCRUB;
    end else if (phase == FETCH && step < 3'd6) begin
      issue_for        = FOR_RULE;
      ram_read_address = 7'(RULE_WORD) + 7'(step);
    end
    ram_read = issue_for != FOR_NONE;

    // A register write goes first, then the init pass, the rule read back,
    // the commit copy and the scrub write-back.
    ram_write         = 1'b0;
    ram_write_address = result_address;
    ram_write_data    = decoded.data[31:0];
    if (write_valid) begin
      ram_write         = 1'b1;
      ram_write_address = write_target;
      ram_write_data    = write_data & MASKS[write_address];
    end else if (phase == INIT) begin
      ram_write         = 1'b1;
      ram_write_address = scrub;
      ram_write_data    = DEFAULTS[scrub];
    end else if (phase == KEEP) begin
      ram_write         = 1'b1;
      ram_write_address = 7'(RULE_WORD) + 7'(step);
      ram_write_data    = step < 3'd6 ? rule_returned[step] : 32'd0;
    end else if (result_for == FOR_FILL) begin
      ram_write         = result_copy && !decoded.uncorrectable;
    end else if (result_for == FOR_SCRUB) begin
      ram_write         = decoded.corrected;
    end
  end

  // results
  assign slot_value = result_for == FOR_FILL && group == 4'(G_CONTROL) && result_step == 3'd2
                    ? {31'd0, ports_enabled} : decoded.data[31:0];

  always_ff @(posedge clk)
    if (result_for == FOR_FILL || result_for == FOR_RULE)
      case (result_step)
        3'd0:    transfer[31:0]    <= slot_value;
        3'd1:    transfer[63:32]   <= slot_value;
        3'd2:    transfer[95:64]   <= slot_value;
        3'd3:    transfer[127:96]  <= slot_value;
        3'd4:    transfer[159:128] <= slot_value;
        default: transfer[191:160] <= slot_value;
      endcase

  logic [6:0] scrub_step;
  assign scrub_step = scrub == 7'(STORED - 1) ? '0 : scrub + 1'b1;

  always_comb begin
    phase_next        = phase;
    group_next        = group;
    step_next         = step;
    scrub_next        = scrub;
    dirty_next        = dirty;
    dirty_group_next  = dirty_group;
    commit_next       = commit;
    bad_next          = bad || (result_for == FOR_FILL && decoded.uncorrectable);
    rule_pending_next = rule_pending | {rule_keep, rule_fetch};

    case (phase)
      INIT: if (!write_valid) begin
        scrub_next = scrub_step;
        if (scrub == 7'(STORED - 1)) phase_next = PICK;
      end
      PICK: begin
        step_next = '0;
        bad_next  = 1'b0;
        if (rule_pending[0]) begin
          phase_next = FETCH;
        end else if (rule_pending[1]) begin
          phase_next = KEEP;
        end else begin
          group_next = dirty ? dirty_group : group + 1'b1;
          dirty_next = 1'b0;
          phase_next = FILL;
          if (!read_valid) scrub_next = scrub_step;
        end
      end
      FILL, DRAIN:
        // A register write restarts the fill, so the transfer never holds
        // words from both sides of a write.
        if (write_valid) begin
          phase_next = FILL;
          step_next  = '0;
          bad_next   = 1'b0;
        end else if (phase == DRAIN) begin
          if (SHADOW_OF[BASE[group]] != '0) commit_next[commit_flag(group)] = 1'b0;
          phase_next = SEAL;
        end else if (fill_issue) begin
          step_next = step + 1'b1;
          if (step == LAST[group]) phase_next = DRAIN;
        end
      SEAL:
        phase_next = bad ? PICK : OFFER;
      OFFER:
        if (request == acknowledge_seen) phase_next = PICK;
      // The rule stays in the transfer register until the policy has it.
      FETCH:
        if (step == 3'd7) begin
          if (rule_idle) phase_next = PICK;
        end else if (step == 3'd6) begin
          rule_pending_next[0] = 1'b0;
          step_next = 3'd7;
        end else if (!read_valid) begin
          step_next = step + 1'b1;
        end
      default:
        if (!write_valid) begin
          step_next = step + 1'b1;
          if (step == 3'd7) begin
            rule_pending_next[1] = 1'b0;
            phase_next = PICK;
          end
        end
    endcase

    // A written group is offered again even when it is being filled, so a
    // write that races the fill is never lost. Register writes come at least
    // 5 us apart, so one pending group is enough: the sequencer picks it
    // within a group's time, and a rule write holds it up 2 us at most.
    if (write_valid && write_address < 7'd52 && !write_shadowed) begin
      dirty_next       = 1'b1;
      dirty_group_next = GROUP_OF[write_address];
      if (COMMITS[write_address]) commit_next[commit_flag(GROUP_OF[write_address])] = 1'b1;
    end
    if (control_written) begin
      dirty_next       = 1'b1;
      dirty_group_next = 4'(G_CONTROL);
    end
  end

  assign rule_fetched = phase == FETCH && step == 3'd6 && rule_pending[0];
  assign rule_busy    = |rule_pending;

  hs_tmr_reg #(.WIDTH(3), .INIT(INIT)) phase_state (
    .clk, .rst_n, .en(1'b1), .d(phase_next), .q(phase)
  );

  hs_tmr_reg #(.WIDTH(4)) group_state (
    .clk, .rst_n, .en(1'b1), .d(group_next), .q(group)
  );

  hs_tmr_reg #(.WIDTH(3)) step_state (
    .clk, .rst_n, .en(1'b1), .d(step_next), .q(step)
  );

  hs_tmr_reg #(.WIDTH(7)) scrub_state (
    .clk, .rst_n, .en(1'b1), .d(scrub_next), .q(scrub)
  );

  hs_tmr_reg #(.WIDTH(5 + COMMIT_FLAGS + 3)) flags (
    .clk, .rst_n, .en(1'b1),
    .d({dirty_next, dirty_group_next, commit_next, bad_next, rule_pending_next}),
    .q({dirty, dirty_group, commit, bad, rule_pending})
  );

  // transfer register, sealed with even parity over the group and the slots
  // a group can use
  always_ff @(posedge clk)
    if (phase == SEAL) transfer_parity <= ^{transfer[CONFIG_BITS-1:0], group};

  assign transfer_group = group;

  // one toggle a domain
  assign offered = {FLOW_GROUPS[group], SYS_GROUPS[group]};

  hs_tmr_reg #(.WIDTH(2)) request_toggle (
    .clk, .rst_n, .en(phase == SEAL && !bad), .d(request ^ offered), .q(request)
  );

  hs_sync #(.WIDTH(2)) acknowledge_sync (.clk, .rst_n, .d(acknowledge), .q(acknowledge_seen));

  // events of the words read
  assign corrected     = result_for != FOR_NONE && decoded.corrected;
  assign uncorrectable = result_for != FOR_NONE && decoded.uncorrectable;

  logic unused_upper;
  assign unused_upper = ^decoded.data[63:32];

endmodule
