// Particle store

module particle_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         test_enable,
    output wire         init_done,
    input  wire         spec_squash,
    input  wire         spec_confirm,

    input  wire         cp_valid,
    input  wire         cp_write,
    input  wire [8:0]   cp_id,
    input  wire [127:0] cp_wstate,
    input  wire [31:0]  cp_wtime,
    output wire [127:0] cp_rstate,
    output wire [31:0]  cp_rtime,

    input  wire         cc_valid,
    input  wire         cc_write,
    input  wire [8:0]   cc_cell,
    input  wire [33:0]  cc_wdata,
    output wire [33:0]  cc_rdata,

    input  wire         alloc_req,
    output wire         alloc_done,
    output wire         alloc_ok,
    output wire [8:0]   alloc_id,
    input  wire         free_req,
    input  wire [8:0]   free_id,
    output wire         target_taken,
    output wire [9:0]   particle_count,

    input  wire         fwd_valid,
    input  wire [8:0]   fwd_id_a,
    input  wire [127:0] fwd_state_a,
    input  wire [31:0]  fwd_time_a,
    input  wire [8:0]   fwd_id_b,
    input  wire [127:0] fwd_state_b,
    input  wire [31:0]  fwd_time_b,

    input  wire         cell_read0,
    input  wire [7:0]   cell_addr0,
    input  wire         cell_read1,
    input  wire [7:0]   cell_addr1,
    output wire         cell_grant,
    output wire [33:0]  cell_rdata0,
    output wire [33:0]  cell_rdata1,

    input  wire         item_valid,
    output wire         item_ready,
    input  wire         item_start,
    input  wire [8:0]   item_i,
    input  wire [8:0]   item_j,
    input  wire         item_self,
    input  wire         item_last,
    input  wire         item_tag,
    input  wire         item_halo_walk,

    output wire         pr_valid,
    output wire         pr_start,
    output wire [8:0]   pr_i,
    output wire [8:0]   pr_j,
    output wire [127:0] pr_state,
    output wire [31:0]  pr_time,
    output wire         pr_self,
    output wire         pr_last,
    output wire         pr_tag,
    output wire         pr_halo_walk,

    output reg  [31:0]  count_pairs,
    input  wire         clear_counters,
    input  wire         run,

    input  wire         bist_select,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_compare,
    input  wire         bist_expect,
    input  wire         bist_clear,
    output wire [5:0]   bist_fail
);

    wire clear;

    assign clear = reset | soft_clear;

    // Clear both cell banks after reset
    reg [7:0] init_address;
    reg       init_busy;

    always @(posedge clk) begin
        if (clear) begin
            init_address <= 8'd0;
            init_busy <= 1'b1;
        end else if (init_busy) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255)
                init_busy <= 1'b0;
        end
    end

    assign init_done = ~init_busy;

    // Arbitrate the state and time banks, commit first
    wire commit_bank0;
    wire commit_bank1;
    wire item_read;
    wire item_bank;
    wire item_read0;
    wire item_read1;
    wire item_take;

    assign commit_bank0 = cp_valid & ~cp_id[0];
    assign commit_bank1 = cp_valid & cp_id[0];
    assign item_bank    = item_j[0];
    assign item_ready   = init_done & (item_self | (item_bank ? ~commit_bank1 : ~commit_bank0));
    assign item_take    = item_valid & item_ready;
    assign item_read    = item_take & ~item_self;
    assign item_read0   = item_read & ~item_bank;
    assign item_read1   = item_read & item_bank;

    wire         state0_ce;
    wire         state1_ce;
    wire [7:0]   state0_addr;
    wire [7:0]   state1_addr;
    wire [127:0] state0_rdata;
    wire [127:0] state1_rdata;
    wire [31:0]  time0_rdata;
    wire [31:0]  time1_rdata;

    assign state0_ce   = commit_bank0 | item_read0;
    assign state1_ce   = commit_bank1 | item_read1;
    assign state0_addr = commit_bank0 ? cp_id[8:1] : item_j[8:1];
    assign state1_addr = commit_bank1 ? cp_id[8:1] : item_j[8:1];

    // Clear the time words during init, so a first load starts its counter at 1
    wire        time0_ce;
    wire        time1_ce;
    wire        time0_we;
    wire        time1_we;
    wire [7:0]  time0_addr;
    wire [7:0]  time1_addr;
    wire [31:0] time_wdata;

    assign time0_ce   = init_busy | state0_ce;
    assign time1_ce   = init_busy | state1_ce;
    assign time0_we   = init_busy | (commit_bank0 & cp_write);
    assign time1_we   = init_busy | (commit_bank1 & cp_write);
    assign time0_addr = init_busy ? init_address : state0_addr;
    assign time1_addr = init_busy ? init_address : state1_addr;
    assign time_wdata = init_busy ? 32'b0 : cp_wtime;

    sram_state u_state0 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (state0_ce),
        .we           (commit_bank0 & cp_write),
        .addr         (state0_addr),
        .wdata        (cp_wstate),
        .rdata        (state0_rdata),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    sram_state u_state1 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (state1_ce),
        .we           (commit_bank1 & cp_write),
        .addr         (state1_addr),
        .wdata        (cp_wstate),
        .rdata        (state1_rdata),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    sram_time u_time0 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (time0_ce),
        .we           (time0_we),
        .addr         (time0_addr),
        .wdata        (time_wdata),
        .rdata        (time0_rdata),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[2])
    );

    sram_time u_time1 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (time1_ce),
        .we           (time1_we),
        .addr         (time1_addr),
        .wdata        (time_wdata),
        .rdata        (time1_rdata),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3])
    );

    // Return commit reads from the bank they used
    reg commit_read_bank;

    always @(posedge clk) begin
        if (cp_valid && !cp_write)
            commit_read_bank <= cp_id[0];
    end

    assign cp_rstate = commit_read_bank ? state1_rdata : state0_rdata;
    assign cp_rtime  = commit_read_bank ? time1_rdata : time0_rdata;

    // Arbitrate the cell banks: init, then commit, then walker
    wire commit_cell0;
    wire commit_cell1;
    wire walker_take0;
    wire walker_take1;

    assign commit_cell0 = init_done & cc_valid & ~cc_cell[8];
    assign commit_cell1 = init_done & cc_valid & cc_cell[8];
    assign cell_grant   = init_done & ~(cell_read0 & commit_cell0) & ~(cell_read1 & commit_cell1);
    assign walker_take0 = cell_read0 & cell_grant;
    assign walker_take1 = cell_read1 & cell_grant;

    wire        cells0_ce;
    wire        cells1_ce;
    wire        cells0_we;
    wire        cells1_we;
    wire [7:0]  cells0_addr;
    wire [7:0]  cells1_addr;
    wire [33:0] cells0_wdata;
    wire [33:0] cells1_wdata;

    assign cells0_ce    = init_busy | commit_cell0 | walker_take0;
    assign cells1_ce    = init_busy | commit_cell1 | walker_take1;
    assign cells0_we    = init_busy | (commit_cell0 & cc_write);
    assign cells1_we    = init_busy | (commit_cell1 & cc_write);
    assign cells0_addr  = init_busy ? init_address : (commit_cell0 ? cc_cell[7:0] : cell_addr0);
    assign cells1_addr  = init_busy ? init_address : (commit_cell1 ? cc_cell[7:0] : cell_addr1);
    assign cells0_wdata = init_busy ? 34'b0 : cc_wdata;
    assign cells1_wdata = init_busy ? 34'b0 : cc_wdata;

    sram_cells u_cells0 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (cells0_ce),
        .we           (cells0_we),
        .addr         (cells0_addr),
        .wdata        (cells0_wdata),
        .rdata        (cell_rdata0),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[4])
    );

    sram_cells u_cells1 (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .ce           (cells1_ce),
        .we           (cells1_we),
        .addr         (cells1_addr),
        .wdata        (cells1_wdata),
        .rdata        (cell_rdata1),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[5])
    );

    reg commit_cell_bank;

    always @(posedge clk) begin
        if (cc_valid && !cc_write)
            commit_cell_bank <= cc_cell[8];
    end

    assign cc_rdata = commit_cell_bank ? cell_rdata1 : cell_rdata0;

    // Forward the open peek to tagged reads, and to every read from confirm until fwd_valid falls
    reg confirmed;

    always @(posedge clk) begin
        if (clear)
            confirmed <= 1'b0;
        else
            confirmed <= fwd_valid & ~spec_squash & (confirmed | spec_confirm);
    end

    wire forward_allowed;
    wire forward_a;
    wire forward_b;

    assign forward_allowed = fwd_valid & (item_tag | spec_confirm | confirmed);
    assign forward_a       = forward_allowed & (item_j == fwd_id_a);
    assign forward_b       = forward_allowed & (item_j == fwd_id_b) & ~forward_a;

    // Item register toward the prediction unit
    reg         stage_valid;
    reg         stage_start;
    reg [8:0]   stage_i;
    reg [8:0]   stage_j;
    reg         stage_self;
    reg         stage_last;
    reg         stage_tag;
    reg         stage_halo;
    reg         stage_bank;
    reg         stage_forward;
    reg [127:0] forward_state;
    reg [31:0]  forward_time;

    always @(posedge clk) begin
        if (clear) begin
            stage_valid <= 1'b0;
            stage_tag <= 1'b0;
        end else begin
            stage_valid <= item_take & ~(item_tag & spec_squash);
            stage_tag <= item_tag & ~spec_confirm;
        end
    end

    always @(posedge clk) begin
        if (item_take) begin
            stage_start <= item_start;
            stage_i <= item_i;
            stage_j <= item_j;
            stage_self <= item_self;
            stage_last <= item_last;
            stage_halo <= item_halo_walk;
            stage_bank <= item_bank;
            stage_forward <= forward_a | forward_b;
        end
    end

    always @(posedge clk) begin
        if (item_take && forward_a) begin
            forward_state <= fwd_state_a;
            forward_time <= fwd_time_a;
        end else if (item_take && forward_b) begin
            forward_state <= fwd_state_b;
            forward_time <= fwd_time_b;
        end
    end

    // Drop a tagged item at squash and untag it at confirm, in the same cycle
    assign pr_valid     = stage_valid & ~(stage_tag & spec_squash);
    assign pr_tag       = stage_tag & ~spec_confirm;
    assign pr_start     = stage_start;
    assign pr_i         = stage_i;
    assign pr_j         = stage_j;
    assign pr_self      = stage_self;
    assign pr_last      = stage_last;
    assign pr_halo_walk = stage_halo;
    assign pr_state     = stage_forward ? forward_state : (stage_bank ? state1_rdata : state0_rdata);
    assign pr_time      = stage_forward ? forward_time : (stage_bank ? time1_rdata : time0_rdata);

    // Classify the pair entering the prediction unit. A halo copy that has
    // moved into a local cell is read by a halo walk, but it is no pair of
    // that walk, and the prediction unit gives it no event.
    wire pair_copy;
    wire pair_entered;

    assign pair_copy    = pr_halo_walk & pr_state[3] & ~pr_self;
    assign pair_entered = run & pr_valid & ~stage_start & ~pair_copy;

    // Register the counted pair and the speculation pulses, so that the
    // count shows a pair one cycle after it
    reg pair_counted;
    reg pair_tagged;
    reg pairs_confirmed;
    reg pairs_decided;

    always @(posedge clk) begin
        if (clear || clear_counters) begin
            pair_counted    <= 1'b0;
            pair_tagged     <= 1'b0;
            pairs_confirmed <= 1'b0;
            pairs_decided   <= 1'b0;
        end else begin
            pair_counted    <= pair_entered & ~pr_tag;
            pair_tagged     <= pair_entered & pr_tag;
            pairs_confirmed <= run & spec_confirm;
            pairs_decided   <= spec_confirm | spec_squash;
        end
    end

    // Hold tagged pairs until their peek is decided. A peek tags at most
    // two walks of 81 pairs each, so eight bits never wrap.
    reg  [7:0] pairs_pending;
    wire [7:0] pairs_added;

    always @(posedge clk) begin
        if (clear || clear_counters || pairs_decided)
            pairs_pending <= 8'd0;
        else if (pair_tagged)
            pairs_pending <= pairs_pending + 8'd1;
    end

    assign pairs_added = pairs_confirmed ? pairs_pending : 8'd0;

    // Add to the low 12 bits and carry into 4-bit groups above them, whose
    // all-ones flags are kept, so that the carry is a short AND and not a
    // ripple chain. The carry out of the top group saturates the count.
    (* keep *) wire [7:3] pairs_group_full;

    genvar g;

    generate
        for (g = 3; g < 8; g = g + 1) begin : pairs_group
            assign pairs_group_full[g] = &count_pairs[4*g+3:4*g];
        end
    endgenerate

    wire [12:0] pairs_low;
    reg  [31:0] pairs_sum;
    reg         pairs_carry;

    integer group;

    assign pairs_low = {1'b0, count_pairs[11:0]} + {5'd0, pairs_added} + {12'd0, pair_counted};

    always @* begin
        pairs_sum[11:0] = pairs_low[11:0];
        pairs_carry = pairs_low[12];
        for (group = 3; group < 8; group = group + 1) begin
            pairs_sum[4*group +: 4] = count_pairs[4*group +: 4] + {3'd0, pairs_carry};
            pairs_carry = pairs_carry & pairs_group_full[group];
        end
    end

    always @(posedge clk) begin
        if (clear || clear_counters)
            count_pairs <= 32'd0;
        else if (pair_counted || pairs_confirmed)
            count_pairs <= pairs_carry ? 32'hffff_ffff : pairs_sum;
    end

    // ID allocation
    store_alloc u_alloc (
        .clk            (clk),
        .reset          (clear),
        .alloc_req      (alloc_req),
        .alloc_done     (alloc_done),
        .alloc_ok       (alloc_ok),
        .alloc_id       (alloc_id),
        .free_req       (free_req),
        .free_id        (free_id),
        .free_id_taken  (target_taken),
        .particle_count (particle_count)
    );

endmodule
