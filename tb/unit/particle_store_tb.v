// Particle store testbench

`timescale 1ns / 1ps

module particle_store_tb;

    reg          clk;
    reg          reset;
    reg          soft_clear;
    reg          test_enable;
    wire         init_done;
    reg          spec_squash;
    reg          spec_confirm;
    reg          cp_valid;
    reg          cp_write;
    reg  [8:0]   cp_id;
    reg  [127:0] cp_wstate;
    reg  [31:0]  cp_wtime;
    wire [127:0] cp_rstate;
    wire [31:0]  cp_rtime;
    reg          cc_valid;
    reg          cc_write;
    reg  [8:0]   cc_cell;
    reg  [33:0]  cc_wdata;
    wire [33:0]  cc_rdata;
    reg          alloc_req;
    wire         alloc_done;
    wire         alloc_ok;
    wire [8:0]   alloc_id;
    reg          free_req;
    reg  [8:0]   free_id;
    wire [9:0]   particle_count;
    reg          fwd_valid;
    reg  [8:0]   fwd_id_a;
    reg  [127:0] fwd_state_a;
    reg  [31:0]  fwd_time_a;
    reg  [8:0]   fwd_id_b;
    reg  [127:0] fwd_state_b;
    reg  [31:0]  fwd_time_b;
    reg          cell_read0;
    reg  [7:0]   cell_addr0;
    reg          cell_read1;
    reg  [7:0]   cell_addr1;
    wire         cell_grant;
    wire [33:0]  cell_rdata0;
    wire [33:0]  cell_rdata1;
    reg          item_valid;
    wire         item_ready;
    reg          item_start;
    reg  [8:0]   item_i;
    reg  [8:0]   item_j;
    reg          item_self;
    reg          item_last;
    reg          item_tag;
    reg          item_halo_walk;
    wire         pr_valid;
    wire         pr_start;
    wire [8:0]   pr_i;
    wire [8:0]   pr_j;
    wire [127:0] pr_state;
    wire [31:0]  pr_time;
    wire         pr_self;
    wire         pr_last;
    wire         pr_tag;
    wire         pr_halo_walk;
    wire [31:0]  count_pairs;
    reg          clear_counters;
    reg          run;
    wire [5:0]   bist_fail;
    reg          bist_select;
    reg          bist_ce;
    reg          bist_we;
    reg  [7:0]   bist_addr;
    reg          bist_data;
    reg          bist_compare;
    reg          bist_expect;
    reg          bist_clear;
    reg  [255:0] fault_name;
    reg  [5:0]   fail_expect;

    particle_store dut (
        .clk            (clk),
        .reset          (reset),
        .soft_clear     (soft_clear),
        .test_enable    (test_enable),
        .init_done      (init_done),
        .spec_squash    (spec_squash),
        .spec_confirm   (spec_confirm),
        .cp_valid       (cp_valid),
        .cp_write       (cp_write),
        .cp_id          (cp_id),
        .cp_wstate      (cp_wstate),
        .cp_wtime       (cp_wtime),
        .cp_rstate      (cp_rstate),
        .cp_rtime       (cp_rtime),
        .cc_valid       (cc_valid),
        .cc_write       (cc_write),
        .cc_cell        (cc_cell),
        .cc_wdata       (cc_wdata),
        .cc_rdata       (cc_rdata),
        .alloc_req      (alloc_req),
        .alloc_done     (alloc_done),
        .alloc_ok       (alloc_ok),
        .alloc_id       (alloc_id),
        .free_req       (free_req),
        .free_id        (free_id),
        .target_taken   (),
        .particle_count (particle_count),
        .fwd_valid      (fwd_valid),
        .fwd_id_a       (fwd_id_a),
        .fwd_state_a    (fwd_state_a),
        .fwd_time_a     (fwd_time_a),
        .fwd_id_b       (fwd_id_b),
        .fwd_state_b    (fwd_state_b),
        .fwd_time_b     (fwd_time_b),
        .cell_read0     (cell_read0),
        .cell_addr0     (cell_addr0),
        .cell_read1     (cell_read1),
        .cell_addr1     (cell_addr1),
        .cell_grant     (cell_grant),
        .cell_rdata0    (cell_rdata0),
        .cell_rdata1    (cell_rdata1),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_start     (item_start),
        .item_i         (item_i),
        .item_j         (item_j),
        .item_self      (item_self),
        .item_last      (item_last),
        .item_tag       (item_tag),
        .item_halo_walk (item_halo_walk),
        .pr_valid       (pr_valid),
        .pr_start       (pr_start),
        .pr_i           (pr_i),
        .pr_j           (pr_j),
        .pr_state       (pr_state),
        .pr_time        (pr_time),
        .pr_self        (pr_self),
        .pr_last        (pr_last),
        .pr_tag         (pr_tag),
        .pr_halo_walk   (pr_halo_walk),
        .count_pairs    (count_pairs),
        .clear_counters (clear_counters),
        .run            (run),
        .bist_select    (bist_select),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_compare   (bist_compare),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail)
    );

    always #0.5 clk = ~clk;

    // Reference contents
    reg [127:0] state_ref [0:511];
    reg [31:0]  time_ref [0:511];
    reg [33:0]  cell_ref [0:511];

    // Expected read data of the next cycle
    reg         expect_cp;
    reg [127:0] expect_cp_state;
    reg [31:0]  expect_cp_time;
    reg         expect_cc;
    reg [33:0]  expect_cc_data;
    reg         expect_cell0;
    reg [33:0]  expect_cell0_data;
    reg         expect_cell1;
    reg [33:0]  expect_cell1_data;
    reg         expect_pr;
    reg         expect_pr_tag;
    reg [127:0] expect_pr_state;
    reg [31:0]  expect_pr_time;
    reg [25:0]  expect_pr_fields;
    reg         ref_confirmed;
    integer     ref_pairs;
    integer     ref_pending;

    integer cycle;
    integer errors;
    integer seed;
    integer items_in;
    integer items_out;
    integer items_dropped;
    integer items_waited;
    integer forwarded;
    integer commit_ops;
    integer cell_ops;
    integer grants_refused;
    reg     traffic;
    reg     peek_open;
    integer id_range;

    // Percentages for the random traffic
    integer cp_percent;
    integer cc_percent;
    integer walker_percent;
    integer item_percent;

    function integer chance;
        input integer percent;
        begin
            chance = (($random(seed) % 100 + 100) % 100) < percent;
        end
    endfunction

    always @(posedge clk) begin : bench
        reg         ready_expect;
        reg         grant_expect;
        reg         forward;
        reg [127:0] state_word;
        reg [31:0]  time_word;
        if (reset) begin
            cycle = 0;
            expect_cp = 0;
            expect_cc = 0;
            expect_cell0 = 0;
            expect_cell1 = 0;
            expect_pr = 0;
            ref_confirmed = 0;
        end else begin
            cycle = cycle + 1;

            // Check the read data of last cycle's accesses
            if (expect_cp && (cp_rstate !== expect_cp_state || cp_rtime !== expect_cp_time)) begin
                $display("ERROR cycle %0d: commit read %h %h, expected %h %h", cycle, cp_rstate, cp_rtime, expect_cp_state, expect_cp_time);
                errors = errors + 1;
            end
            if (expect_cc && cc_rdata !== expect_cc_data) begin
                $display("ERROR cycle %0d: commit cell read %h, expected %h", cycle, cc_rdata, expect_cc_data);
                errors = errors + 1;
            end
            if (expect_cell0 && cell_rdata0 !== expect_cell0_data) begin
                $display("ERROR cycle %0d: walker bank 0 read %h, expected %h", cycle, cell_rdata0, expect_cell0_data);
                errors = errors + 1;
            end
            if (expect_cell1 && cell_rdata1 !== expect_cell1_data) begin
                $display("ERROR cycle %0d: walker bank 1 read %h, expected %h", cycle, cell_rdata1, expect_cell1_data);
                errors = errors + 1;
            end

            // Check the item toward the prediction unit
            if (pr_valid !== (expect_pr & ~(expect_pr_tag & spec_squash))) begin
                $display("ERROR cycle %0d: pr_valid %b, expected %b", cycle, pr_valid, expect_pr & ~(expect_pr_tag & spec_squash));
                errors = errors + 1;
            end else if (pr_valid) begin
                if ({pr_start, pr_i, pr_j, pr_self, pr_last, pr_halo_walk} !== expect_pr_fields
                    || pr_tag !== (expect_pr_tag & ~spec_confirm)
                    || (!pr_self && (pr_state !== expect_pr_state || pr_time !== expect_pr_time))) begin
                    $display("ERROR cycle %0d: item j %0d state %h time %h tag %b, expected j %0d state %h time %h", cycle,
                             pr_j, pr_state, pr_time, pr_tag, expect_pr_fields[15:7], expect_pr_state, expect_pr_time);
                    errors = errors + 1;
                end
                items_out = items_out + 1;
                if (run && !pr_start && !(pr_halo_walk && pr_state[3] && !pr_self)) begin
                    if (pr_tag)
                        ref_pending = ref_pending + 1;
                    else
                        ref_pairs = ref_pairs + 1;
                end
            end else if (expect_pr) begin
                items_dropped = items_dropped + 1;
            end
            // Count tagged pairs at their confirmation and drop them at a squash
            if (run && spec_confirm)
                ref_pairs = ref_pairs + ref_pending;
            if (spec_confirm || spec_squash)
                ref_pending = 0;

            expect_pr = 0;
            expect_cp = 0;
            expect_cc = 0;
            expect_cell0 = 0;
            expect_cell1 = 0;

            // Check the handshakes of this cycle
            ready_expect = init_done & (item_self | !(cp_valid && cp_id[0] == item_j[0]));
            if (item_valid && item_ready !== ready_expect) begin
                $display("ERROR cycle %0d: item_ready %b, expected %b", cycle, item_ready, ready_expect);
                errors = errors + 1;
            end
            grant_expect = init_done & !(cc_valid && cell_read0 && cc_cell[8] == 1'b0) & !(cc_valid && cell_read1 && cc_cell[8] == 1'b1);
            if ((cell_read0 || cell_read1) && cell_grant !== grant_expect) begin
                $display("ERROR cycle %0d: cell_grant %b, expected %b", cycle, cell_grant, grant_expect);
                errors = errors + 1;
            end
            if ((cell_read0 || cell_read1) && !cell_grant)
                grants_refused = grants_refused + 1;
            if (item_valid && !item_ready)
                items_waited = items_waited + 1;

            // Predict the item that enters now
            if (item_valid && item_ready) begin
                items_in = items_in + 1;
                forward = fwd_valid && (item_tag || spec_confirm || ref_confirmed) && (item_j == fwd_id_a || item_j == fwd_id_b);
                state_word = state_ref[item_j];
                time_word = time_ref[item_j];
                if (forward && item_j == fwd_id_a) begin
                    state_word = fwd_state_a;
                    time_word = fwd_time_a;
                end else if (forward) begin
                    state_word = fwd_state_b;
                    time_word = fwd_time_b;
                end
                if (forward)
                    forwarded = forwarded + 1;
                expect_pr = !(item_tag && spec_squash);
                expect_pr_tag = item_tag & ~spec_confirm;
                expect_pr_state = state_word;
                expect_pr_time = time_word;
                expect_pr_fields = {item_start, item_i, item_j, item_self, item_last, item_halo_walk};
            end
            ref_confirmed = fwd_valid & ~spec_squash & (ref_confirmed | spec_confirm);

            // A soft clear empties the item register
            if (soft_clear) begin
                expect_pr = 0;
                ref_confirmed = 0;
                ref_pending = 0;
            end

            // Walker cell reads
            if (cell_read0 && cell_grant) begin
                expect_cell0 = 1;
                expect_cell0_data = cell_ref[{1'b0, cell_addr0}];
            end
            if (cell_read1 && cell_grant) begin
                expect_cell1 = 1;
                expect_cell1_data = cell_ref[{1'b1, cell_addr1}];
            end

            // Commit accesses
            if (cp_valid) begin
                commit_ops = commit_ops + 1;
                if (cp_write) begin
                    state_ref[cp_id] = cp_wstate;
                    time_ref[cp_id] = cp_wtime;
                end else begin
                    expect_cp = 1;
                    expect_cp_state = state_ref[cp_id];
                    expect_cp_time = time_ref[cp_id];
                end
            end
            if (cc_valid) begin
                cell_ops = cell_ops + 1;
                if (cc_write) begin
                    cell_ref[cc_cell] = cc_wdata;
                end else begin
                    expect_cc = 1;
                    expect_cc_data = cell_ref[cc_cell];
                end
            end

            drive_next;
        end
    end

    task drive_next;
        begin
            // Open and close a peek with forwarded states
            spec_squash <= 1'b0;
            spec_confirm <= 1'b0;
            if (traffic && !peek_open && chance(5)) begin
                peek_open = 1'b1;
                fwd_valid <= 1'b1;
                fwd_id_a <= $random(seed) % id_range;
                fwd_id_b <= $random(seed) % id_range;
                fwd_state_a <= {$random(seed), $random(seed), $random(seed), $random(seed)};
                fwd_time_a <= $random(seed);
                fwd_state_b <= {$random(seed), $random(seed), $random(seed), $random(seed)};
                fwd_time_b <= $random(seed);
            end else if (peek_open && chance(4)) begin
                peek_open = 1'b0;
                if ($random(seed) & 1)
                    spec_squash <= 1'b1;
                else
                    spec_confirm <= 1'b1;
            end else if (!peek_open && chance(30)) begin
                fwd_valid <= 1'b0;
            end

            // Commit particle channel
            cp_valid <= traffic && chance(cp_percent);
            cp_write <= $random(seed) & 1;
            cp_id <= ($random(seed) & 511) % id_range;
            cp_wstate <= {$random(seed), $random(seed), $random(seed), $random(seed)};
            cp_wtime <= $random(seed);

            // Commit cell channel
            cc_valid <= traffic && chance(cc_percent);
            cc_write <= $random(seed) & 1;
            cc_cell <= $random(seed);
            cc_wdata <= {$random(seed), $random(seed)};

            // Walker cell reads hold until granted
            if (!(cell_read0 || cell_read1) || cell_grant) begin
                cell_read0 <= traffic && chance(walker_percent);
                cell_read1 <= traffic && chance(walker_percent);
                cell_addr0 <= $random(seed);
                cell_addr1 <= $random(seed);
            end

            // Items hold until taken, except a tagged one at squash
            if (!item_valid || item_ready || (item_tag && spec_squash)) begin
                item_valid <= traffic && chance(item_percent);
                item_start <= chance(10);
                item_self <= chance(10);
                item_i <= $random(seed);
                item_j <= ($random(seed) & 511) % id_range;
                item_last <= $random(seed) & 1;
                item_halo_walk <= $random(seed) & 1;
                item_tag <= peek_open && chance(70);
            end else if (spec_confirm) begin
                item_tag <= 1'b0;
            end
        end
    endtask

    // Fill every particle and cell word through the commit channels
    task fill_banks;
        integer n;
        begin
            for (n = 0; n < 512; n = n + 1) begin
                @(negedge clk);
                cp_valid = 1'b1;
                cp_write = 1'b1;
                cp_id = n;
                cp_wstate = {$random(seed), $random(seed), $random(seed), $random(seed)};
                cp_wtime = $random(seed);
                cc_valid = 1'b1;
                cc_write = 1'b1;
                cc_cell = n;
                cc_wdata = {$random(seed), $random(seed)};
            end
            @(negedge clk);
            cp_valid = 1'b0;
            cc_valid = 1'b0;
        end
    endtask

    // Read every cell word through the walker port and expect zero
    task check_cells_clear;
        integer n;
        begin
            for (n = 0; n < 512; n = n + 1)
                cell_ref[n] = 34'b0;
            for (n = 0; n < 256; n = n + 1) begin
                @(negedge clk);
                cell_read0 = 1'b1;
                cell_read1 = 1'b1;
                cell_addr0 = n;
                cell_addr1 = n;
                @(negedge clk);
                cell_read0 = 1'b0;
                cell_read1 = 1'b0;
                if (cell_rdata0 !== 34'b0 || cell_rdata1 !== 34'b0) begin
                    $display("ERROR: cell word %0d not cleared: %h %h", n, cell_rdata0, cell_rdata1);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Count the cycles from the end of a clear to init_done
    task wait_init;
        integer waited;
        begin
            waited = 0;
            while (!init_done && waited < 1000) begin
                @(negedge clk);
                if (!init_done && (item_ready || cell_grant)) begin
                    $display("ERROR: access served during init");
                    errors = errors + 1;
                end
                waited = waited + 1;
            end
            $display("particle_store_tb: init_done after %0d cycles", waited);
            if (waited < 256 || waited > 260) begin
                $display("ERROR: init took %0d cycles", waited);
                errors = errors + 1;
            end
        end
    endtask

    // Allocate one ID and check the answer
    task allocate;
        input        ok_expect;
        input [8:0]  id_expect;
        integer waited;
        begin
            @(negedge clk);
            alloc_req = 1'b1;
            @(negedge clk);
            alloc_req = 1'b0;
            waited = 1;
            while (!alloc_done && waited < 10) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!alloc_done || waited > 4 || alloc_ok !== ok_expect || (ok_expect && alloc_id !== id_expect)) begin
                $display("ERROR: allocation done %b after %0d cycles, ok %b id %0d, expected ok %b id %0d",
                         alloc_done, waited, alloc_ok, alloc_id, ok_expect, id_expect);
                errors = errors + 1;
            end
        end
    endtask

    task release_id;
        input [8:0] id;
        begin
            @(negedge clk);
            free_req = 1'b1;
            free_id = id;
            @(negedge clk);
            free_req = 1'b0;
        end
    endtask

    task check_count;
        input integer count_expect;
        begin
            if (particle_count !== count_expect) begin
                $display("ERROR: particle_count %0d, expected %0d", particle_count, count_expect);
                errors = errors + 1;
            end
        end
    endtask

    task run_traffic;
        input integer cycles;
        input integer cp;
        input integer cc;
        input integer walker;
        input integer items;
        input integer range;
        begin
            cp_percent = cp;
            cc_percent = cc;
            walker_percent = walker;
            item_percent = items;
            id_range = range;
            traffic = 1'b1;
            repeat (cycles) @(posedge clk);
            traffic = 1'b0;
            repeat (8) @(posedge clk);
            $display("particle_store_tb: cycle %0d: %0d items in, %0d out, %0d dropped at squash, %0d waits, %0d forwarded, %0d commit ops, %0d cell ops, %0d grants refused",
                     cycle, items_in, items_out, items_dropped, items_waited, forwarded, commit_ops, cell_ops, grants_refused);
        end
    endtask

    integer n;

    // Traffic, counters, allocation and soft clear
    task run_all;
        begin
            check_cells_clear;

            // Fill the banks and run mixed traffic
            fill_banks;
            run_traffic(4000, 30, 30, 40, 70, 512);
            run_traffic(4000, 60, 60, 80, 90, 16);
            run_traffic(2000, 90, 90, 90, 100, 4);

            // Count pairs only while run is 1, and saturate
            if (count_pairs !== ref_pairs) begin
                $display("ERROR: count_pairs %0d, expected %0d", count_pairs, ref_pairs);
                errors = errors + 1;
            end
            run = 1'b0;
            run_traffic(500, 20, 20, 20, 80, 512);
            if (count_pairs !== ref_pairs) begin
                $display("ERROR: count_pairs %0d moved with run = 0, expected %0d", count_pairs, ref_pairs);
                errors = errors + 1;
            end
            @(negedge clk);
            clear_counters = 1'b1;
            @(negedge clk);
            clear_counters = 1'b0;
            ref_pending = 0;
            if (count_pairs !== 32'd0) begin
                $display("ERROR: count_pairs %0d after clear_counters", count_pairs);
                errors = errors + 1;
            end
            run = 1'b1;
            dut.count_pairs = 32'hfffffff0;
            ref_pairs = 0;
            run_traffic(200, 20, 20, 20, 90, 512);
            if (count_pairs !== 32'hffffffff) begin
                $display("ERROR: count_pairs %h did not saturate", count_pairs);
                errors = errors + 1;
            end
            $display("particle_store_tb: count_pairs checked");

            // Allocate in ascending order, free, and allocate the lowest again
            for (n = 0; n < 40; n = n + 1)
                allocate(1'b1, n);
            check_count(40);
            release_id(9'd17);
            release_id(9'd3);
            release_id(9'd33);
            release_id(9'd3);
            check_count(37);
            allocate(1'b1, 9'd3);
            allocate(1'b1, 9'd17);
            allocate(1'b1, 9'd33);
            allocate(1'b1, 9'd40);
            for (n = 41; n < 512; n = n + 1)
                allocate(1'b1, n);
            check_count(512);
            allocate(1'b0, 9'd0);
            release_id(9'd300);
            allocate(1'b1, 9'd300);
            check_count(512);

            // Two requests back to back are both served
            release_id(9'd5);
            release_id(9'd6);
            @(negedge clk);
            alloc_req = 1'b1;
            @(negedge clk);
            alloc_req = 1'b1;
            @(negedge clk);
            alloc_req = 1'b0;
            repeat (8) @(negedge clk);
            check_count(512);
            $display("particle_store_tb: allocation checked");

            // Clear in mid-traffic, then init runs again and the IDs are free
            cp_percent = 30;
            cc_percent = 30;
            walker_percent = 40;
            item_percent = 70;
            traffic = 1'b1;
            repeat (100) @(posedge clk);
            @(negedge clk);
            soft_clear = 1'b1;
            traffic = 1'b0;
            @(negedge clk);
            soft_clear = 1'b0;
            wait_init;
            check_count(0);
            check_cells_clear;
            allocate(1'b1, 9'd0);
            $display("particle_store_tb: soft clear checked");
        end
    endtask

    initial begin
        clk = 1'b0;
        reset = 1'b1;
        soft_clear = 1'b0;
        test_enable = 1'b0;
        spec_squash = 1'b0;
        spec_confirm = 1'b0;
        cp_valid = 1'b0;
        cp_write = 1'b0;
        cp_id = 9'd0;
        cp_wstate = 128'd0;
        cp_wtime = 32'd0;
        cc_valid = 1'b0;
        cc_write = 1'b0;
        cc_cell = 9'd0;
        cc_wdata = 34'd0;
        alloc_req = 1'b0;
        free_req = 1'b0;
        free_id = 9'd0;
        fwd_valid = 1'b0;
        fwd_id_a = 9'd0;
        fwd_state_a = 128'd0;
        fwd_time_a = 32'd0;
        fwd_id_b = 9'd0;
        fwd_state_b = 128'd0;
        fwd_time_b = 32'd0;
        cell_read0 = 1'b0;
        cell_addr0 = 8'd0;
        cell_read1 = 1'b0;
        cell_addr1 = 8'd0;
        item_valid = 1'b0;
        item_start = 1'b0;
        item_i = 9'd0;
        item_j = 9'd0;
        item_self = 1'b0;
        item_last = 1'b0;
        item_tag = 1'b0;
        item_halo_walk = 1'b0;
        clear_counters = 1'b0;
        bist_select = 1'b0;
        bist_ce = 1'b0;
        bist_we = 1'b0;
        bist_addr = 8'd0;
        bist_data = 1'b0;
        bist_compare = 1'b0;
        bist_expect = 1'b0;
        bist_clear = 1'b0;
        run = 1'b1;
        errors = 0;
        items_in = 0;
        items_out = 0;
        items_dropped = 0;
        items_waited = 0;
        forwarded = 0;
        commit_ops = 0;
        cell_ops = 0;
        grants_refused = 0;
        ref_pairs = 0;
        ref_pending = 0;
        traffic = 1'b0;
        peek_open = 1'b0;
        id_range = 512;
        for (n = 0; n < 512; n = n + 1)
            cell_ref[n] = 34'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("particle_store_tb: seed %0d", seed);

        // Reset, then check that init clears both cell banks
        repeat (4) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        wait_init;
        if (!$test$plusargs("bist_only"))
            run_all;

        // Write and read back word 5 of every macro over the BIST bus
        fail_expect = 6'b0;
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            if (fault_name == "fakeram_256x128")
                fail_expect = 6'b000011;
            if (fault_name == "fakeram7_256x32")
                fail_expect = 6'b001100;
            if (fault_name == "fakeram7_256x34")
                fail_expect = 6'b110000;
        end
        @(negedge clk);
        bist_select = 1'b1;
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        bist_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = 8'd5;
        bist_data = 1'b1;
        @(negedge clk);
        bist_we = 1'b0;
        bist_compare = 1'b1;
        bist_expect = 1'b1;
        @(negedge clk);
        bist_ce = 1'b0;
        bist_compare = 1'b0;
        repeat (2) @(negedge clk);
        bist_select = 1'b0;
        if (bist_fail !== fail_expect) begin
            $display("ERROR: bist_fail %b, expected %b", bist_fail, fail_expect);
            errors = errors + 1;
        end
        $display("particle_store_tb: bist_fail %b", bist_fail);
        if (!$test$plusargs("bist_only") && (items_in == 0 || items_dropped == 0 || items_waited == 0 || forwarded == 0 || grants_refused == 0)) begin
            $display("ERROR: coverage missing");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS particle_store_tb");
        else
            $display("FAIL particle_store_tb: %0d errors", errors);
        $finish;
    end

endmodule
