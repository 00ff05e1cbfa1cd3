// Configuration store of the register bus. The configuration words live in a
// distributed RAM with SECDED, and a sequencer copies them a group at a time
// to the triplicated copies in clk_sys and clk_flow: it fills the transfer
// register from the group's words, seals it with a parity bit and offers it
// to the domains that use the group by a toggle handshake. Written groups go
// first and the others follow in turn, so every copy is rewritten within a
// few microseconds of an upset, and the walk scrubs one RAM word per group.
module hs_config_store
  import hs_ecc_pkg::*;
  import hs_bus_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_valid,
  input  logic [5:0]                write_address,
  input  logic [31:0]               write_data,
  input  logic                      control_written,
  input  logic                      ports_enabled,

  input  logic                      read_valid,
  input  logic [5:0]                read_address,
  output logic [31:0]               read_data,

  output logic [TRANSFER_BITS-1:0]  transfer,
  output logic [3:0]                transfer_group,
  output logic                      transfer_parity,
  output logic [1:0]                request,
  input  logic [1:0]                acknowledge,

  output logic                      corrected,
  output logic                      uncorrectable,
  output logic                      mismatch
);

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

  function automatic logic [31:0] mask_of(int a);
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

  typedef logic [CONFIG_WORDS-1:0][3:0]  group_table_t;
  typedef logic [CONFIG_WORDS-1:0][5:0]  address_table_t;
  typedef logic [CONFIG_WORDS-1:0][31:0] word_table_t;

  function automatic group_table_t group_table();
    for (int a = 0; a < CONFIG_WORDS; a++) group_table[a] = 4'(group_of(a));
  endfunction

  function automatic address_table_t shadow_table();
    for (int a = 0; a < CONFIG_WORDS; a++) shadow_table[a] = 6'(shadow_of(a));
  endfunction

  function automatic logic [CONFIG_WORDS-1:0] commit_table();
    for (int a = 0; a < CONFIG_WORDS; a++) commit_table[a] = commits(a);
  endfunction

  function automatic word_table_t mask_table();
    for (int a = 0; a < CONFIG_WORDS; a++) mask_table[a] = mask_of(a);
  endfunction

  function automatic word_table_t default_table();
    for (int a = 0; a < CONFIG_WORDS; a++) default_table[a] = default_of(a) & mask_of(a);
  endfunction

  localparam group_table_t                GROUP_OF  = group_table();
  localparam address_table_t              SHADOW_OF = shadow_table();
  localparam logic [CONFIG_WORDS-1:0]     COMMITS   = commit_table();
  localparam word_table_t                 MASKS     = mask_table();
  localparam word_table_t                 DEFAULTS  = default_table();

  // first word and last step of each group
  typedef logic [CONFIG_GROUPS-1:0][5:0] base_table_t;
  typedef logic [CONFIG_GROUPS-1:0][2:0] last_table_t;

  function automatic base_table_t base_table();
    for (int g = 0; g < CONFIG_GROUPS; g++) begin
      base_table[g] = '0;
      for (int a = 51; a >= 0; a--)
        if (group_of(a) == g) base_table[g] = 6'(a);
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

  localparam logic [2:0] INIT = 3'd0, PICK = 3'd1, FILL = 3'd2, SEAL = 3'd3, OFFER = 3'd4;

  logic [2:0]               phase, phase_next;
  logic [3:0]               group, group_next;
  logic [2:0]               step, step_next;
  logic [5:0]               scrub, scrub_next;
  logic [CONFIG_GROUPS-1:0] dirty, dirty_next;
  logic [CONFIG_GROUPS-1:0] commit, commit_next;
  logic                     bad, bad_next;
  logic [1:0]               acknowledge_seen, offered;
  logic [5:0]               copies_differ;

  // RAM ports
  logic [39:0]      ram [CONFIG_WORDS];
  logic [5:0]       ram_read_address, ram_write_address;
  logic [39:0]      ram_word;
  logic             ram_write;
  logic [31:0]      ram_write_data;
  secded72_result_t decoded;

  always_ff @(posedge clk)
    if (ram_write) ram[ram_write_address] <= {secded72_check({32'd0, ram_write_data}), ram_write_data};

  assign ram_word = ram[ram_read_address];
  assign decoded  = secded72_decode({ram_word[39:32], 32'd0, ram_word[31:0]});
  assign read_data = decoded.data[31:0];

  // register writes, a shadowed register to its shadow
  logic       write_shadowed;
  logic [5:0] write_target;

  assign write_shadowed = SHADOW_OF[write_address] != '0;
  assign write_target   = write_shadowed ? SHADOW_OF[write_address] : write_address;

  // the word of the current fill step, from the shadow when it commits
  logic [5:0] fill_address;
  logic       fill_copy, fill_stall, fill_restart, fill_bad;
  logic [31:0] slot_value;

  assign fill_address = BASE[group] + 6'(step);
  assign fill_copy    = commit[group] && SHADOW_OF[fill_address] != '0;
  assign fill_stall   = read_valid;
  assign fill_restart = write_valid;
  assign fill_bad     = decoded.uncorrectable;
  assign slot_value   = group == 4'(G_CONTROL) && step == 3'd2 ? {31'd0, ports_enabled} : decoded.data[31:0];

  always_comb begin
    ram_read_address = scrub;
    if (read_valid)          ram_read_address = read_address;
    else if (phase == FILL)  ram_read_address = fill_copy ? SHADOW_OF[fill_address] : fill_address;

    // a register write goes first, then the init pass, the commit copy and
    // the scrub write-back
    ram_write         = 1'b0;
    ram_write_address = scrub;
    ram_write_data    = decoded.data[31:0];
    if (write_valid) begin
      ram_write         = 1'b1;
      ram_write_address = write_target;
      ram_write_data    = write_data & MASKS[write_address];
    end else if (phase == INIT) begin
      ram_write         = 1'b1;
      ram_write_data    = DEFAULTS[scrub];
    end else if (phase == FILL && !fill_stall) begin
      ram_write         = fill_copy && !decoded.uncorrectable;
      ram_write_address = fill_address;
    end else if (phase == PICK && !read_valid) begin
      ram_write         = decoded.corrected;
    end
  end

  always_comb begin
    phase_next  = phase;
    group_next  = group;
    step_next   = step;
    scrub_next  = scrub;
    dirty_next  = dirty;
    commit_next = commit;
    bad_next    = bad;

    case (phase)
      INIT: if (!write_valid) begin
        scrub_next = scrub + 1'b1;
        if (scrub == 6'(CONFIG_WORDS - 1)) phase_next = PICK;
      end
      PICK: begin
        group_next = group + 1'b1;
        for (int g = CONFIG_GROUPS - 1; g >= 0; g--)
          if (dirty[g]) group_next = 4'(g);
        dirty_next[group_next] = 1'b0;
        step_next  = '0;
        bad_next   = 1'b0;
        phase_next = FILL;
        if (!read_valid) scrub_next = scrub + 1'b1;
      end
      FILL:
        if (fill_restart) begin
          step_next = '0;
          bad_next  = 1'b0;
        end else if (!fill_stall) begin
          bad_next  = bad || fill_bad;
          step_next = step + 1'b1;
          if (step == LAST[group]) begin
            commit_next[group] = 1'b0;
            phase_next = SEAL;
          end
        end
      SEAL:
        phase_next = bad ? PICK : OFFER;
      default:
        if (request == acknowledge_seen) phase_next = PICK;
    endcase

    // A written group is offered again even when it is being filled, so a
    // write that races the fill is never lost.
    if (write_valid && !write_shadowed) begin
      dirty_next[GROUP_OF[write_address]] = 1'b1;
      if (COMMITS[write_address]) commit_next[GROUP_OF[write_address]] = 1'b1;
    end
    if (control_written) dirty_next[G_CONTROL] = 1'b1;
  end

  hs_tmr_reg #(.WIDTH(3), .INIT(INIT)) phase_state (
    .clk, .rst_n, .en(1'b1), .d(phase_next), .q(phase), .mismatch(copies_differ[0])
  );

  hs_tmr_reg #(.WIDTH(4)) group_state (
    .clk, .rst_n, .en(1'b1), .d(group_next), .q(group), .mismatch(copies_differ[1])
  );

  hs_tmr_reg #(.WIDTH(3)) step_state (
    .clk, .rst_n, .en(1'b1), .d(step_next), .q(step), .mismatch(copies_differ[2])
  );

  hs_tmr_reg #(.WIDTH(6)) scrub_state (
    .clk, .rst_n, .en(1'b1), .d(scrub_next), .q(scrub), .mismatch(copies_differ[3])
  );

  hs_tmr_reg #(.WIDTH(2 * CONFIG_GROUPS + 1)) flags (
    .clk, .rst_n, .en(1'b1), .d({dirty_next, commit_next, bad_next}), .q({dirty, commit, bad}),
    .mismatch(copies_differ[4])
  );

  // transfer register, sealed with even parity over the slots and the group
  always_ff @(posedge clk)
    if (phase == FILL && !fill_stall && !fill_restart)
      case (step)
        3'd0:    transfer[31:0]    <= slot_value;
        3'd1:    transfer[63:32]   <= slot_value;
        3'd2:    transfer[95:64]   <= slot_value;
        3'd3:    transfer[127:96]  <= slot_value;
        default: transfer[143:128] <= slot_value[15:0];
      endcase

  always_ff @(posedge clk)
    if (phase == SEAL) transfer_parity <= ^{transfer, group};

  assign transfer_group = group;

  // one toggle a domain
  assign offered = {FLOW_GROUPS[group], SYS_GROUPS[group]};

  hs_tmr_reg #(.WIDTH(2)) request_toggle (
    .clk, .rst_n, .en(phase == SEAL && !bad), .d(request ^ offered), .q(request),
    .mismatch(copies_differ[5])
  );

  hs_sync #(.WIDTH(2)) acknowledge_sync (.clk, .rst_n, .d(acknowledge), .q(acknowledge_seen));

  // events of the reads that use the word
  logic read_used;
  assign read_used     = read_valid || phase == FILL || phase == PICK;
  assign corrected     = read_used && decoded.corrected;
  assign uncorrectable = read_used && decoded.uncorrectable;
  assign mismatch      = |copies_differ;

  logic unused_upper;
  assign unused_upper = ^decoded.data[63:32];

endmodule
