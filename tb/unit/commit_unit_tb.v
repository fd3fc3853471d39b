// Commit unit testbench, events at one tick

`timescale 1ns / 1ps

module commit_unit_tb;

    localparam LOCAL = 1'b1;
    localparam SHARED = 1'b0;

    reg clk;
    reg reset;

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Inputs of the unit
    reg          run;
    reg          clear_errors;
    reg  [23:0]  horizon;
    reg          horizon_taken;
    reg          head_valid;
    reg  [45:0]  head_entry;
    reg          queue_idle;
    reg  [127:0] cp_rstate;
    reg  [31:0]  cp_rtime;
    reg  [33:0]  cc_rdata;
    reg          walker_empty;
    reg          walker_empty_tag;

    wire [23:0]  now;
    wire [4:0]   error_flags;
    wire [23:0]  conflict_time;
    wire [8:0]   conflict_owner;
    wire [8:0]   conflict_partner;
    wire [31:0]  count_events;
    wire [15:0]  count_stale_drops;
    wire         spec_squash;
    wire         spec_confirm;
    wire         pop;
    wire         walk_valid;
    wire         walk_tag;
    wire         cp_valid;
    wire         cp_write;
    wire [8:0]   cp_id;
    wire [127:0] cp_wstate;
    wire [31:0]  cp_wtime;
    wire         cc_valid;
    wire         cc_write;
    wire [8:0]   cc_cell;
    wire [33:0]  cc_wdata;
    wire         msg_valid;
    wire [3:0]   msg_op;
    wire [23:0]  msg_time;

    commit_unit dut (
        .clk                (clk),
        .reset              (reset),
        .soft_clear         (1'b0),
        .run                (run),
        .bist_running       (1'b0),
        .window_log2        (5'd14),
        .core2_table        (78'd0),
        .well2_table        (78'd0),
        .depth_table        (72'd0),
        .clear_errors       (clear_errors),
        .clear_counters     (1'b0),
        .horizon            (horizon),
        .horizon_taken      (horizon_taken),
        .horizon_room       (),
        .now                (now),
        .error_flags        (error_flags),
        .conflict_time      (conflict_time),
        .conflict_owner     (conflict_owner),
        .conflict_partner   (conflict_partner),
        .stopped            (),
        .idle               (),
        .count_events       (count_events),
        .count_cycles       (),
        .count_walks        (),
        .count_squashes     (),
        .count_stale_drops  (count_stale_drops),
        .max_commit_latency (),
        .max_epoch_count    (),
        .spec_squash        (spec_squash),
        .spec_confirm       (spec_confirm),
        .head_valid         (head_valid),
        .head_entry         (head_entry),
        .pop                (pop),
        .queue_idle         (queue_idle),
        .ins_done           (1'b0),
        .evict_valid        (1'b0),
        .evict_entry        (46'd0),
        .walk_valid         (walk_valid),
        .walk_ready         (1'b1),
        .walk_id            (),
        .walk_cell          (),
        .walk_halo          (),
        .walk_tag           (walk_tag),
        .walker_idle        (1'b1),
        .walker_empty       (walker_empty),
        .walker_empty_tag   (walker_empty_tag),
        .min_empty          (1'b0),
        .min_empty_tag      (1'b0),
        .cp_valid           (cp_valid),
        .cp_write           (cp_write),
        .cp_id              (cp_id),
        .cp_wstate          (cp_wstate),
        .cp_wtime           (cp_wtime),
        .cp_rstate          (cp_rstate),
        .cp_rtime           (cp_rtime),
        .cc_valid           (cc_valid),
        .cc_write           (cc_write),
        .cc_cell            (cc_cell),
        .cc_wdata           (cc_wdata),
        .cc_rdata           (cc_rdata),
        .alloc_req          (),
        .alloc_done         (1'b0),
        .alloc_ok           (1'b0),
        .alloc_id           (9'd0),
        .free_req           (),
        .free_id            (),
        .target_taken       (1'b0),
        .fwd_valid          (),
        .fwd_id_a           (),
        .fwd_state_a        (),
        .fwd_time_a         (),
        .fwd_id_b           (),
        .fwd_state_b        (),
        .fwd_time_b         (),
        .req_valid          (1'b0),
        .req_ready          (),
        .req_op             (4'd0),
        .req_id             (9'd0),
        .req_time           (24'd0),
        .req_type           (4'd0),
        .req_tag            (16'd0),
        .req_state          (128'd0),
        .msg_valid          (msg_valid),
        .msg_ready          (1'b1),
        .msg_op             (msg_op),
        .msg_id             (),
        .msg_time           (msg_time),
        .msg_type           (),
        .msg_tag            (),
        .msg_refused        (),
        .msg_counters       (),
        .msg_state          ()
    );

    integer errors;

    // Particle state and time words, and the cell lists
    reg [127:0] state_word [0:511];
    reg [31:0]  time_word [0:511];
    reg [33:0]  cell_word [0:511];

    always @(posedge clk) begin
        if (cp_valid && cp_write) begin
            state_word[cp_id] <= cp_wstate;
            time_word[cp_id] <= cp_wtime;
        end else if (cp_valid) begin
            cp_rstate <= state_word[cp_id];
            cp_rtime <= time_word[cp_id];
        end
        if (cc_valid && cc_write)
            cell_word[cc_cell] <= cc_wdata;
        else if (cc_valid)
            cc_rdata <= cell_word[cc_cell];
    end

    // Queue, in the order that the test writes it. A pop takes the queue
    // away for three cycles.
    reg [45:0] queue [0:15];
    integer    queue_size;
    integer    queue_busy;
    integer    pops;
    integer    k;

    always @(posedge clk) begin
        if (reset) begin
            queue_busy = 0;
        end else if (pop) begin
            if (!head_valid) begin
                $display("ERROR: pop without a head");
                errors = errors + 1;
            end
            for (k = 0; k < 15; k = k + 1)
                queue[k] = queue[k+1];
            queue_size = queue_size - 1;
            queue_busy = 3;
            pops = pops + 1;
        end else if (queue_busy > 0) begin
            queue_busy = queue_busy - 1;
        end
        queue_idle <= (queue_busy == 0) && !pop;
        head_valid <= (queue_busy == 0) && !pop && (queue_size > 0);
        head_entry <= queue[0];
    end

    // Walks end ten cycles after they are taken, with the tag they then have
    reg [15:0] walk_open;
    reg [15:0] walk_tagged;
    integer    walk_age [0:15];
    integer    walk_slot;
    integer    walks;

    always @(posedge clk) begin
        walker_empty <= 1'b0;
        walker_empty_tag <= 1'b0;
        if (reset) begin
            walk_open = 16'd0;
            walk_tagged = 16'd0;
        end else begin
            if (spec_squash)
                walk_open = walk_open & ~walk_tagged;
            if (spec_confirm)
                walk_tagged = 16'd0;
            for (k = 15; k >= 0; k = k - 1) begin
                if (walk_open[k] && walk_age[k] >= 10 && !walker_empty) begin
                    walker_empty <= 1'b1;
                    walker_empty_tag <= walk_tagged[k];
                    walk_open[k] = 1'b0;
                end
            end
            for (k = 0; k < 16; k = k + 1)
                walk_age[k] = walk_age[k] + 1;
            if (walk_valid) begin
                walk_slot = 0;
                while (walk_open[walk_slot])
                    walk_slot = walk_slot + 1;
                walk_open[walk_slot] = 1'b1;
                walk_tagged[walk_slot] = walk_tag;
                walk_age[walk_slot] = 0;
                walks = walks + 1;
            end
        end
    end

    // HEAD_TIME messages
    integer    head_times;
    reg [23:0] last_head_time;

    always @(posedge clk) begin
        if (!reset && msg_valid && msg_op == 4'd5) begin
            head_times = head_times + 1;
            last_head_time = msg_time;
        end
    end

    integer checks;
    reg [23:0] test_horizon;
    integer test_number;
    reg [8*8-1:0] break_input;

    // Particle words: a local particle in cell (3, 3, 3) or a halo copy in
    // cell (0, 3, 3), at rest, so that every pair is far and no event moves
    // a particle or sends a message
    task put_particle;
        input [8:0]  id;
        input        halo;
        input [23:0] update_time;
        input [3:0]  counter;
        reg   [21:0] x;
        begin
            x = halo ? {3'd0, 10'd0, id} : {3'd3, 10'd0, id};
            state_word[id] = {x, 3'd3, 19'd5000, 3'd3, 19'd5000, 54'd0, 4'd0, halo, 1'b1, 2'b00};
            time_word[id] = {update_time, 4'd1, counter};
        end
    endtask

    function [45:0] entry;
        input [17:0] tick;
        input        is_local;
        input        tie;
        input [8:0]  owner;
        input [8:0]  partner;
        begin
            entry = {tick, is_local, tie, owner, partner, time_word[owner][3:0], time_word[partner][3:0]};
        end
    endfunction

    task push_entry;
        input [45:0] value;
        begin
            queue[queue_size] = value;
            queue_size = queue_size + 1;
        end
    endtask

    // Start from reset with an empty store and queue
    task start_test;
        input [8*48-1:0] name;
        begin
            test_number = test_number + 1;
            $display("commit_unit_tb: test %0d, %0s", test_number, name);
            reset = 1'b1;
            run = 1'b0;
            for (k = 0; k < 512; k = k + 1) begin
                state_word[k] = 128'd0;
                time_word[k] = 32'd0;
                cell_word[k] = 34'd0;
            end
            queue_size = 0;
            pops = 0;
            walks = 0;
            head_times = 0;
            test_horizon = 24'd4000;
            repeat (4) @(posedge clk);
            reset = 1'b0;
            @(posedge clk);
            expect_value("conflict time after reset", conflict_time, 24'd0);
            expect_value("conflict owner after reset", conflict_owner, 24'd0);
        end
    endtask

    // Run until the engine reports its head, and at most 2000 cycles
    task run_engine;
        integer waited;
        begin
            horizon <= test_horizon;
            horizon_taken <= 1'b1;
            run <= 1'b1;
            @(posedge clk);
            horizon_taken <= 1'b0;
            waited = 0;
            while (head_times == 0 && waited < 2000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (head_times == 0) begin
                $display("ERROR: test %0d, no HEAD_TIME after %0d cycles", test_number, waited);
                errors = errors + 1;
            end
            run <= 1'b0;
            repeat (2) @(posedge clk);
        end
    endtask

    task expect_value;
        input [8*48-1:0] what;
        input [23:0]     got;
        input [23:0]     wanted;
        begin
            checks = checks + 1;
            if (got !== wanted) begin
                $display("ERROR: test %0d, %0s %0d, expected %0d", test_number, what, got, wanted);
                errors = errors + 1;
            end
        end
    endtask

    // Expect a stop on a conflict at the head, with nothing written
    task expect_conflict;
        input [23:0] tick;
        input [8:0]  owner;
        input [8:0]  partner;
        input integer events;
        begin
            expect_value("tick_conflict", error_flags[4], 1);
            expect_value("other errors", error_flags[3:0], 0);
            expect_value("CONFLICT_TIME", conflict_time, tick);
            expect_value("CONFLICT_OWNER", conflict_owner, owner);
            expect_value("CONFLICT_PARTNER", conflict_partner, partner);
            expect_value("EVENTS", count_events, events);
            expect_value("HEAD_TIME", last_head_time, tick);
            expect_value("head owner left in the queue", queue[0][25:17], owner);
            expect_value("head partner left in the queue", queue[0][16:8], partner);
        end
    endtask

    task expect_no_conflict;
        input integer events;
        input integer entries_left;
        begin
            expect_value("ERRORS", error_flags, 0);
            expect_value("CONFLICT_TIME", conflict_time, 0);
            expect_value("EVENTS", count_events, events);
            expect_value("entries left", queue_size, entries_left);
        end
    endtask

    // Particles: 10 to 19 local, 20 to 29 halo copies
    initial begin
        reset = 1'b1;
        run = 1'b0;
        clear_errors = 1'b0;
        horizon = 24'd0;
        horizon_taken = 1'b0;
        head_valid = 1'b0;
        head_entry = 46'd0;
        queue_idle = 1'b0;
        cp_rstate = 128'd0;
        cp_rtime = 32'd0;
        cc_rdata = 34'd0;
        walker_empty = 1'b0;
        walker_empty_tag = 1'b0;
        queue_size = 0;
        errors = 0;
        checks = 0;
        test_number = 0;
        last_head_time = 24'd0;
        for (k = 0; k < 16; k = k + 1)
            walk_age[k] = 0;
        if (!$value$plusargs("break=%s", break_input))
            break_input = "none";
        if (break_input != "none")
            $display("commit_unit_tb: broken input %0s", break_input);

        // A local and a shared pair commit when nothing else happens at their ticks
        start_test("plain commits");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(11, 1'b0, 24'd50, 4'd7);
        put_particle(12, 1'b0, 24'd50, 4'd3);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        push_entry(entry(18'd100, LOCAL, 1'b0, 10, 11));
        push_entry(entry(18'd110, SHARED, 1'b0, 12, 20));
        run_engine;
        expect_no_conflict(2, 0);
        expect_value("NOW", now, 110);

        // (a) A live head whose walk tied two shared candidates
        start_test("tie at a live head");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        push_entry(entry(18'd100, SHARED, break_input != "a", 10, 20));
        run_engine;
        expect_conflict(100, 10, 20, 0);
        expect_value("owner counter", time_word[10][3:0], 2);
        expect_value("partner counter", time_word[20][3:0], 9);

        // Clear the errors, and the same head stops the engine again
        clear_errors <= 1'b1;
        @(posedge clk);
        clear_errors <= 1'b0;
        @(posedge clk);
        expect_value("ERRORS after clear_errors", error_flags, 0);
        expect_value("CONFLICT_TIME after clear_errors", conflict_time, 0);
        expect_value("CONFLICT_OWNER after clear_errors", conflict_owner, 0);
        expect_value("CONFLICT_PARTNER after clear_errors", conflict_partner, 0);
        head_times = 0;
        run_engine;
        expect_conflict(100, 10, 20, 0);

        // (b) A live shared head whose particle was written at its tick
        start_test("shared head after a write-back at its tick");
        put_particle(10, 1'b0, (break_input == "b") ? 24'd99 : 24'd100, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        push_entry(entry(18'd100, SHARED, 1'b0, 20, 10));
        run_engine;
        expect_conflict(100, 20, 10, 0);

        // A local head after a write-back at its tick is not a conflict
        start_test("local head after a write-back at its tick");
        put_particle(10, 1'b0, 24'd100, 4'd2);
        put_particle(11, 1'b0, 24'd60, 4'd9);
        push_entry(entry(18'd100, LOCAL, 1'b0, 10, 11));
        run_engine;
        expect_no_conflict(1, 0);

        // (c) Particle 10 has shared events with copies 20 and 21 at tick
        // 100. The first commit leaves the second entry stale by its
        // partner, written once at 100.
        start_test("second shared event made stale");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        put_particle(21, 1'b1, 24'd70, 4'd4);
        push_entry(entry(18'd100, SHARED, 1'b0, 10, 20));
        push_entry(entry(18'd100, (break_input == "c") ? LOCAL : SHARED, 1'b0, 21, 10));
        run_engine;
        expect_conflict(100, 21, 10, 1);
        expect_value("partner counter", time_word[10][3:0], 3);

        // The mirror entry of a shared event just committed is dropped
        start_test("mirror entry");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        put_particle(21, 1'b1, 24'd70, 4'd4);
        push_entry(entry(18'd100, SHARED, 1'b0, 10, 20));
        push_entry(entry(18'd100, SHARED, 1'b0, 20, (break_input == "mirror") ? 21 : 10));
        run_engine;
        expect_no_conflict(1, 0);
        expect_value("STALE_DROPS", count_stale_drops, 1);

        // A tied entry is never taken as a mirror. Its tie stands for a
        // second shared event of the tick, which the first commit leaves
        // unsettled.
        start_test("tied mirror entry");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        push_entry(entry(18'd100, SHARED, 1'b0, 20, 10));
        push_entry(entry(18'd100, SHARED, (break_input == "untied") ? 1'b0 : 1'b1, 10, 20));
        run_engine;
        expect_conflict(100, 10, 20, 1);

        // Five shared commits at one tick push the first out of the list,
        // so its mirror is then taken as a conflict, and the fifth's is not
        start_test("fifth shared commit at one tick");
        for (k = 0; k < 5; k = k + 1) begin
            put_particle(10 + k, 1'b0, 24'd40, 4'd2);
            put_particle(20 + k, 1'b1, 24'd60, 4'd9);
        end
        for (k = 0; k < 5; k = k + 1)
            push_entry(entry(18'd100, SHARED, 1'b0, 10 + k, 20 + k));
        push_entry(entry(18'd100, SHARED, 1'b0, 24, 14));
        push_entry(entry(18'd100, SHARED, 1'b0, 21, 11));
        push_entry(entry(18'd100, SHARED, 1'b0, 20, 10));
        run_engine;
        expect_conflict(100, 20, 10, 5);
        expect_value("STALE_DROPS", count_stale_drops, 2);

        // The list starts again at a later tick. Particle 10 meets copy 20
        // at 90, then copies 21 and 20 at 100, and the entry with 20,
        // predicted after 90, is a conflict although the pair was committed
        // at 90.
        start_test("shared pair list at a later tick");
        put_particle(10, 1'b0, 24'd40, 4'd2);
        put_particle(20, 1'b1, 24'd60, 4'd9);
        put_particle(21, 1'b1, 24'd70, 4'd4);
        push_entry(entry(18'd90, SHARED, 1'b0, 10, 20));
        push_entry({18'd100, SHARED, 1'b0, 9'd10, 9'd21, 4'd3, 4'd4});
        push_entry({18'd100, SHARED, 1'b0, 9'd20, 9'd10, 4'd10, 4'd3});
        run_engine;
        expect_conflict(100, 20, 10, 2);

        // A head time decoded across the 18-bit wrap of the key
        start_test("head time across the key wrap");
        put_particle(10, 1'b0, 24'h03fff0, 4'd2);
        put_particle(11, 1'b0, 24'h03fff0, 4'd7);
        put_particle(12, 1'b0, 24'h03fff0, 4'd5);
        put_particle(13, 1'b0, 24'h03fff0, 4'd1);
        push_entry(entry(18'h3fff8, LOCAL, 1'b0, 12, 13));
        push_entry(entry(18'h00004, LOCAL, 1'b0, 11, 10));
        test_horizon = 24'h050000;
        run_engine;
        expect_value("time word after the wrap", time_word[10][31:8], 24'h040004);
        expect_value("NOW", now, 24'h040004);

        $display("commit_unit_tb: %0d tests, %0d checks, %0d errors", test_number, checks, errors);
        if (errors == 0)
            $display("PASS commit_unit_tb");
        else
            $display("FAIL commit_unit_tb: %0d errors", errors);
        $finish;
    end

    // Stop a hung test
    initial begin
        #200000;
        $display("FAIL commit_unit_tb: watchdog");
        $finish;
    end

endmodule
