// Prediction unit testbench

`timescale 1ns/1ps

module predict_unit_tb;

    parameter LATENCY = 34;
    parameter MAX_LINES = 400000;

    reg clk;
    reg reset;

    reg          spec_squash;
    reg          spec_confirm;
    reg  [4:0]   window_log2;
    reg  [23:0]  now;
    reg  [77:0]  core2_table;
    reg  [77:0]  well2_table;
    reg          pr_valid;
    reg          pr_start;
    reg  [8:0]   pr_i;
    reg  [8:0]   pr_j;
    reg  [127:0] pr_state;
    reg  [31:0]  pr_time;
    reg          pr_self;
    reg          pr_last;
    reg          pr_tag;
    reg          pr_halo_walk;

    wire         res_valid;
    wire         res_event;
    wire [23:0]  res_time;
    wire [8:0]   res_owner;
    wire [8:0]   res_partner;
    wire [3:0]   res_owner_counter;
    wire [3:0]   res_partner_counter;
    wire         res_shared;
    wire         res_last;
    wire         res_tag;

    predict_unit dut (
        .clk                 (clk),
        .reset               (reset),
        .soft_clear          (1'b0),
        .spec_squash         (spec_squash),
        .spec_confirm        (spec_confirm),
        .window_log2         (window_log2),
        .now                 (now),
        .fwd_valid           (1'b0),
        .fwd_time_a          (32'd0),
        .core2_table         (core2_table),
        .well2_table         (well2_table),
        .pr_valid            (pr_valid),
        .pr_start            (pr_start),
        .pr_i                (pr_i),
        .pr_j                (pr_j),
        .pr_state            (pr_state),
        .pr_time             (pr_time),
        .pr_self             (pr_self),
        .pr_last             (pr_last),
        .pr_tag              (pr_tag),
        .pr_halo_walk        (pr_halo_walk),
        .res_valid           (res_valid),
        .res_event           (res_event),
        .res_time            (res_time),
        .res_owner           (res_owner),
        .res_partner         (res_partner),
        .res_owner_counter   (res_owner_counter),
        .res_partner_counter (res_partner_counter),
        .res_shared          (res_shared),
        .res_last            (res_last),
        .res_tag             (res_tag)
    );

    always #0.5555 clk = ~clk;

    // Vectors and the expected results in flight
    reg [399:0] vectors [0:MAX_LINES-1];
    reg [399:0] line;

    reg        expect_item     [0:63];
    reg        expect_squashed [0:63];
    reg        expect_tag      [0:63];
    reg        expect_event    [0:63];
    reg [23:0] expect_time     [0:63];
    reg [8:0]  expect_owner    [0:63];
    reg [8:0]  expect_partner  [0:63];
    reg [3:0]  expect_owner_counter   [0:63];
    reg [3:0]  expect_partner_counter [0:63];
    reg        expect_last     [0:63];
    reg        expect_shared   [0:63];
    reg        expect_halo_walk [0:63];
    reg        event_wanted;
    reg [23:0] window_margin;
    reg [23:0] now_history     [0:63];

    reg [3:0] walk_counter;
    reg       walk_halo;
    reg [23:0] time_wanted;
    integer clamps;
    integer window_drops;
    integer shared_results;
    integer now_seed;
    reg     now_below;
    integer cycle;
    integer slot;
    integer back;
    integer errors;
    integer results;
    integer events;
    integer squashed;
    integer tagged_results;
    reg     done;
    reg [1023:0] vector_file;
    integer file_handle;

    // Compare 24-bit times by the sign of their difference
    function earlier;
        input [23:0] a;
        input [23:0] b;
        reg   [23:0] difference;
        begin
            difference = a - b;
            earlier = difference[23];
        end
    endfunction

    task set_now;
        input integer entered;
        begin
            if (entered >= 0) begin
                if (now_below)
                    now = expect_time[entered % 64] - 24'd1;
                else
                    now = expect_time[entered % 64] + 24'd3 - ({$random(now_seed)} % 12);
            end
            now_history[cycle % 64] = now;
        end
    endtask

    // Check the result of the item that entered LATENCY cycles ago. Its time
    // was raised against now as driven one cycle before this check.
    task check_output;
        input integer index;
        begin
            time_wanted = expect_time[index];
            if (expect_event[index] && earlier(time_wanted, now_history[(cycle + 63) % 64]))
                time_wanted = now_history[(cycle + 63) % 64];

            // Drop a halo walk's event more than a window after now as
            // driven two cycles before this check
            window_margin = now_history[(cycle + 62) % 64] + ((window_log2 >= 5'd16) ? 24'h10000 : (24'd1 << window_log2)) -
                            expect_time[index];
            event_wanted = expect_event[index] & ~(expect_halo_walk[index] & window_margin[23]);
            if (expect_item[index] !== 1'b1) begin
                if (res_valid !== 1'b0) begin
                    errors = errors + 1;
                    $display("cycle %0d: res_valid %b with no item", cycle, res_valid);
                end
            end else if (expect_squashed[index]) begin
                squashed = squashed + 1;
                if (res_valid !== 1'b0) begin
                    errors = errors + 1;
                    $display("cycle %0d: squashed item gave res_valid %b", cycle, res_valid);
                end
            end else begin
                results = results + 1;
                if (res_valid !== 1'b1 || res_event !== event_wanted || res_time !== time_wanted ||
                    res_shared !== expect_shared[index] ||
                    res_owner !== expect_owner[index] || res_partner !== expect_partner[index] ||
                    res_owner_counter !== expect_owner_counter[index] || res_partner_counter !== expect_partner_counter[index] ||
                    res_last !== expect_last[index] || res_tag !== expect_tag[index]) begin
                    errors = errors + 1;
                    if (errors <= 20) begin
                        $display("cycle %0d: got valid %b event %b time %06h owner %0d partner %0d counters %h %h shared %b last %b tag %b",
                                 cycle, res_valid, res_event, res_time, res_owner, res_partner,
                                 res_owner_counter, res_partner_counter, res_shared, res_last, res_tag);
                        $display("cycle %0d: want valid 1 event %b time %06h owner %0d partner %0d counters %h %h shared %b last %b tag %b (vector line %0d)",
                                 cycle, event_wanted, time_wanted, expect_owner[index], expect_partner[index],
                                 expect_owner_counter[index], expect_partner_counter[index], expect_shared[index],
                                 expect_last[index], expect_tag[index], cycle - LATENCY);
                    end
                end else begin
                    events = events + event_wanted;
                    window_drops = window_drops + (expect_event[index] & ~event_wanted);
                    tagged_results = tagged_results + expect_tag[index];
                    shared_results = shared_results + expect_shared[index];
                    if (expect_event[index] && time_wanted != expect_time[index])
                        clamps = clamps + 1;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("FAIL: no +vectors=FILE given");
            $finish;
        end
        // Mark every line so that a short or missing file is seen in two-state simulators too
        for (slot = 0; slot < MAX_LINES; slot = slot + 1) begin
            vectors[slot] = {8'hfe, 392'd0};
        end
        file_handle = $fopen(vector_file, "r");
        if (file_handle == 0) begin
            $display("FAIL: cannot open %0s", vector_file);
            $finish;
        end
        $fclose(file_handle);
        $readmemh(vector_file, vectors);
        if (vectors[0][399:392] == 8'hfe) begin
            $display("FAIL: no vectors read from %0s", vector_file);
            $finish;
        end

        clk = 1'b0;
        reset = 1'b1;
        spec_squash = 1'b0;
        spec_confirm = 1'b0;
        pr_valid = 1'b0;
        pr_start = 1'b0;
        pr_self = 1'b0;
        pr_last = 1'b0;
        pr_tag = 1'b0;
        pr_halo_walk = 1'b0;
        pr_i = 9'd0;
        pr_j = 9'd0;
        pr_state = 128'd0;
        pr_time = 32'd0;
        window_log2 = 5'd14;
        now = 24'd0;
        now_seed = 5;
        now_below = $test$plusargs("now_below");
        walk_halo = 1'b0;
        clamps = 0;
        window_drops = 0;
        shared_results = 0;
        core2_table = 78'd0;
        well2_table = 78'd0;
        walk_counter = 4'd0;
        errors = 0;
        results = 0;
        events = 0;
        squashed = 0;
        tagged_results = 0;
        done = 1'b0;
        for (slot = 0; slot < 64; slot = slot + 1) begin
            expect_item[slot] = 1'b0;
            now_history[slot] = 24'd0;
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Drive one vector line each cycle
        cycle = 0;
        while (!done) begin
            @(negedge clk);
            line = vectors[cycle];
            if (^line === 1'bx || line[399:392] == 8'hfe || cycle == MAX_LINES - 1) begin
                $display("FAIL: vector line %0d is unreadable or the end mark is missing", cycle);
                errors = errors + 1;
                done = 1'b1;
            end else if (line[399:392] == 8'hff) begin
                done = 1'b1;
            end

            if (cycle >= LATENCY) begin
                check_output((cycle - LATENCY) % 64);
            end else if (res_valid !== 1'b0) begin
                errors = errors + 1;
                $display("cycle %0d: res_valid %b before any result", cycle, res_valid);
            end

            slot = cycle % 64;
            if (done) begin
                line = 400'd0;
            end
            spec_squash = line[399];
            spec_confirm = line[398];
            pr_valid = line[397];
            pr_start = line[396];
            pr_self = line[395];
            pr_last = line[394];
            pr_tag = line[393];
            pr_halo_walk = line[392];
            pr_i = line[384:376];
            pr_j = line[368:360];
            pr_state = line[359:232];
            pr_time = line[231:200];
            if (!done) begin
                window_log2 = line[196:192];
                core2_table = line[189:112];
                well2_table = line[109:32];
            end

            // Drive now near the time of the result that is registered next,
            // up to 8 ticks before it or 3 after it, or just before it with
            // +now_below
            set_now(cycle + 1 - LATENCY);

            // Record the entering item
            if (pr_valid && pr_start) begin
                walk_counter = pr_time[3:0];
                walk_halo = pr_state[3];
            end
            expect_item[slot] = pr_valid & ~pr_start;
            expect_squashed[slot] = 1'b0;
            expect_tag[slot] = pr_tag;
            expect_event[slot] = line[24];
            expect_time[slot] = line[23:0];
            expect_owner[slot] = pr_i;
            expect_partner[slot] = pr_self ? pr_i : pr_j;
            expect_owner_counter[slot] = walk_counter;
            expect_partner_counter[slot] = pr_self ? walk_counter : pr_time[3:0];
            expect_last[slot] = pr_last;
            expect_shared[slot] = walk_halo | (pr_state[3] & ~pr_self);
            expect_halo_walk[slot] = pr_halo_walk;

            // Apply squash and confirm to every item in flight
            for (back = 0; back < LATENCY && back <= cycle; back = back + 1) begin
                if (spec_squash && expect_tag[(cycle - back) % 64]) begin
                    expect_squashed[(cycle - back) % 64] = 1'b1;
                end
                if (spec_confirm) begin
                    expect_tag[(cycle - back) % 64] = 1'b0;
                end
            end

            if (cycle % 20000 == 0) begin
                $display("predict_unit_tb: cycle %0d, %0d results checked, %0d errors", cycle, results, errors);
            end
            cycle = cycle + 1;
        end

        // Drain the pipeline
        repeat (LATENCY) begin
            @(negedge clk);
            check_output((cycle - LATENCY) % 64);
            expect_item[cycle % 64] = 1'b0;
            set_now(cycle + 1 - LATENCY);
            cycle = cycle + 1;
        end

        $display("predict_unit_tb: %0d results (%0d events, %0d tagged_results, %0d shared, %0d raised to now, %0d beyond the window), %0d squashed, %0d errors",
                 results, events, tagged_results, shared_results, clamps, window_drops, squashed, errors);
        if (errors == 0 && results > 0 && clamps > 0 && shared_results > 0 && window_drops > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
