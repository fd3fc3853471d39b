// Running minimum testbench

`timescale 1ns / 1ps

module event_min_tb;

    reg clk;
    reg reset;
    reg soft_clear;
    reg spec_squash;
    reg spec_confirm;
    reg [23:0] now;
    reg res_valid;
    reg res_event;
    reg [23:0] res_time;
    reg [8:0] res_owner;
    reg [8:0] res_partner;
    reg [3:0] res_owner_counter;
    reg [3:0] res_partner_counter;
    reg res_shared;
    reg res_last;
    reg res_tag;
    reg ins_ready;
    wire ins_valid;
    wire [45:0] ins_entry;
    wire walk_empty;
    wire walk_empty_tag;

    event_min dut (
        .clk                 (clk),
        .reset               (reset),
        .soft_clear          (soft_clear),
        .spec_squash         (spec_squash),
        .spec_confirm        (spec_confirm),
        .now                 (now),
        .res_valid           (res_valid),
        .res_event           (res_event),
        .res_time            (res_time),
        .res_owner           (res_owner),
        .res_partner         (res_partner),
        .res_owner_counter   (res_owner_counter),
        .res_partner_counter (res_partner_counter),
        .res_shared          (res_shared),
        .res_last            (res_last),
        .res_tag             (res_tag),
        .ins_valid           (ins_valid),
        .ins_ready           (ins_ready),
        .ins_entry           (ins_entry),
        .walk_empty          (walk_empty),
        .walk_empty_tag      (walk_empty_tag)
    );

    always #0.5 clk = ~clk;

    // Reference state
    reg [45:0] expect_entry [0:4095];
    reg        expect_tag [0:4095];
    reg        expect_live [0:4095];
    integer    expect_head;
    integer    expect_tail;

    reg        ref_best_valid;
    reg        ref_best_tag;
    reg [23:0] ref_best_time;
    reg [25:0] ref_best_fields;
    reg        ref_best_shared;
    reg        ref_best_tie;
    reg        ref_final_valid;
    reg        ref_final_tag;
    reg [23:0] ref_final_time;
    reg [25:0] ref_final_fields;
    reg        ref_final_shared;
    reg        ref_final_tie;
    reg        ref_empty_valid;
    reg        ref_empty_tag;

    // Stimulus state
    integer walk_left;
    reg     walk_tag;
    reg     peek_open;
    integer cycle;
    integer errors;
    integer entries_seen;
    integer empties_seen;
    integer ties_seen;
    integer shared_wins;
    integer shared_ties;
    integer directed_walks;
    reg     directed;
    reg [45:0] last_entry;
    reg [8*8-1:0] break_input;
    integer clamps_seen;
    integer squashes;
    integer confirms;
    integer seed;
    integer phase_cycles;
    reg     drain;
    integer wait_count;

    // Compare 24-bit times as a signed difference in integer arithmetic
    function earlier;
        input [23:0] a;
        input [23:0] b;
        integer difference;
        begin
            difference = a;
            difference = difference - b;
            if (difference < 0)
                difference = difference + 16777216;
            if (difference >= 8388608)
                difference = difference - 16777216;
            earlier = difference < 0;
        end
    endfunction

    function integer outstanding;
        input dummy;
        integer k;
        begin
            outstanding = 0;
            for (k = expect_head; k < expect_tail; k = k + 1)
                if (expect_live[k])
                    outstanding = outstanding + 1;
            if (ref_final_valid)
                outstanding = outstanding + 1;
        end
    endfunction

    task check_outputs;
        reg [23:0] clamped;
        begin
            // Check a delivered entry against the oldest live one
            while (expect_head < expect_tail && !expect_live[expect_head])
                expect_head = expect_head + 1;
            if (ins_valid && expect_head < expect_tail && expect_tag[expect_head]) begin
                $display("ERROR cycle %0d: tagged entry offered", cycle);
                errors = errors + 1;
            end
            if (ins_valid && ins_ready) begin
                if (expect_head >= expect_tail) begin
                    $display("ERROR cycle %0d: unexpected entry %h", cycle, ins_entry);
                    errors = errors + 1;
                end else begin
                    if (expect_tag[expect_head]) begin
                        $display("ERROR cycle %0d: tagged entry %h left before confirm", cycle, ins_entry);
                        errors = errors + 1;
                    end
                    if (ins_entry !== expect_entry[expect_head]) begin
                        $display("ERROR cycle %0d: entry %h, expected %h", cycle, ins_entry, expect_entry[expect_head]);
                        errors = errors + 1;
                    end
                    expect_head = expect_head + 1;
                    entries_seen = entries_seen + 1;
                    last_entry = ins_entry;
                end
            end

            // Check the empty-walk pulse
            if (walk_empty !== (ref_empty_valid & ~(ref_empty_tag & spec_squash))) begin
                $display("ERROR cycle %0d: walk_empty %b", cycle, walk_empty);
                errors = errors + 1;
            end
            if (walk_empty && walk_empty_tag !== (ref_empty_tag & ~spec_confirm)) begin
                $display("ERROR cycle %0d: walk_empty_tag %b", cycle, walk_empty_tag);
                errors = errors + 1;
            end
            if (walk_empty)
                empties_seen = empties_seen + 1;
        end
    endtask

    task update_reference;
        integer k;
        reg take;
        reg [23:0] clamped;
        begin
            // Clamp and queue the finished walk
            ref_empty_valid = 1'b0;
            if (ref_final_valid && !(ref_final_tag && spec_squash)) begin
                clamped = ref_final_time;
                if (earlier(ref_final_time, now)) begin
                    clamped = now;
                    clamps_seen = clamps_seen + 1;
                end
                expect_entry[expect_tail] = {clamped[17:0], ~ref_final_shared, ref_final_tie, ref_final_fields};
                expect_tag[expect_tail] = ref_final_tag & ~spec_confirm;
                expect_live[expect_tail] = 1'b1;
                expect_tail = expect_tail + 1;
            end
            ref_final_valid = 1'b0;

            // Apply squash and confirm to everything held
            if (spec_squash) begin
                for (k = expect_head; k < expect_tail; k = k + 1)
                    if (expect_tag[k])
                        expect_live[k] = 1'b0;
                if (ref_best_tag)
                    ref_best_valid = 1'b0;
            end
            if (spec_confirm) begin
                for (k = expect_head; k < expect_tail; k = k + 1)
                    expect_tag[k] = 1'b0;
                ref_best_tag = 1'b0;
            end

            // Fold in the result
            if (res_valid && !(res_tag && spec_squash)) begin
                // Earlier wins, and at an equal time shared wins over local
                if (res_event) begin
                    take = !ref_best_valid || earlier(res_time, ref_best_time) ||
                           (res_time == ref_best_time && res_shared && !ref_best_shared);
                    if (ref_best_valid && res_time == ref_best_time) begin
                        ties_seen = ties_seen + 1;
                        if (res_shared && !ref_best_shared)
                            shared_wins = shared_wins + 1;
                        if (res_shared && ref_best_shared) begin
                            shared_ties = shared_ties + 1;
                            ref_best_tie = 1'b1;
                        end
                    end
                    if (take) begin
                        ref_best_valid = 1'b1;
                        ref_best_time = res_time;
                        ref_best_fields = {res_owner, res_partner, res_owner_counter, res_partner_counter};
                        ref_best_shared = res_shared;
                        ref_best_tie = 1'b0;
                    end
                    ref_best_tag = res_tag & ~spec_confirm;
                end
                if (res_last) begin
                    if (ref_best_valid) begin
                        ref_final_valid = 1'b1;
                        ref_final_tag = res_tag & ~spec_confirm;
                        ref_final_time = ref_best_time;
                        ref_final_fields = ref_best_fields;
                        ref_final_shared = ref_best_shared;
                        ref_final_tie = ref_best_tie;
                    end else begin
                        ref_empty_valid = 1'b1;
                        ref_empty_tag = res_tag & ~spec_confirm;
                    end
                    ref_best_valid = 1'b0;
                    ref_best_tag = 1'b0;
                end
            end
        end
    endtask

    task drive_next;
        reg squash_next;
        reg confirm_next;
        begin
          if (!directed) begin
            // Open, confirm or squash a peek
            squash_next = 1'b0;
            confirm_next = 1'b0;
            if (peek_open && ($random(seed) & 31) == 0) begin
                if ($random(seed) & 1)
                    squash_next = 1'b1;
                else
                    confirm_next = 1'b1;
                peek_open = 1'b0;
            end else if (!peek_open && !drain && ($random(seed) & 15) == 0) begin
                peek_open = 1'b1;
            end
            if (drain && peek_open) begin
                confirm_next = 1'b1;
                peek_open = 1'b0;
            end
            spec_squash <= squash_next;
            spec_confirm <= confirm_next;
            if (squash_next)
                squashes = squashes + 1;
            if (confirm_next)
                confirms = confirms + 1;

            // Cut off a tagged walk at squash
            if (squash_next && walk_left > 0 && walk_tag)
                walk_left = 0;
            if (confirm_next)
                walk_tag = 1'b0;

            // Start a walk while fewer than four are in flight
            if (walk_left == 0 && !drain && outstanding(0) < 4 && ($random(seed) & 3) != 0) begin
                walk_left = 1 + ($random(seed) & 7);
                walk_tag = peek_open && ($random(seed) % 4 != 0);
            end

            // Send one result or a gap
            if (walk_left > 0 && ($random(seed) & 3) != 0) begin
                res_valid <= 1'b1;
                res_event <= ($random(seed) % 5) != 0;
                res_time <= now + ($random(seed) % 12);
                res_owner <= $random(seed);
                res_partner <= $random(seed);
                res_owner_counter <= $random(seed);
                res_partner_counter <= $random(seed);
                res_shared <= ($random(seed) % 3) == 0;
                res_last <= walk_left == 1;
                res_tag <= walk_tag;
                walk_left = walk_left - 1;
            end else begin
                res_valid <= 1'b0;
                res_last <= 1'b0;
                res_event <= 1'b0;
                res_tag <= 1'b0;
            end

            // Move time on and throttle the queue
            if (($random(seed) & 3) == 0)
                now <= now + 1;
            ins_ready <= ($random(seed) & 3) == 0;
          end
        end
    endtask

    // Directed walk of up to four candidates at now + offset, with their
    // shared flags, and the entry that it must give. +break=shared sends every
    // candidate as local, and +break=tie moves the last candidate one tick
    // later, and the check must then fail.
    task directed_walk;
        input integer count;
        input [15:0] offsets;
        input [3:0]  shared;
        input integer winner;
        input        tie;
        integer k;
        integer before;
        reg [23:0] candidate_time;
        reg        candidate_shared;
        begin
            directed_walks = directed_walks + 1;
            before = entries_seen;
            for (k = 0; k < count; k = k + 1) begin
                candidate_time = now + offsets[4*k +: 4];
                candidate_shared = shared[k];
                if (break_input == "shared")
                    candidate_shared = 1'b0;
                if (break_input == "tie" && k == count - 1)
                    candidate_time = candidate_time + 24'd1;
                @(posedge clk);
                res_valid <= 1'b1;
                res_event <= 1'b1;
                res_time <= candidate_time;
                res_owner <= 9'd100;
                res_partner <= 9'd200 + k;
                res_owner_counter <= 4'd3;
                res_partner_counter <= k;
                res_shared <= candidate_shared;
                res_last <= (k == count - 1);
                res_tag <= 1'b0;
            end
            @(posedge clk);
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_event <= 1'b0;
            wait_count = 0;
            while (entries_seen == before && wait_count < 20) begin
                @(posedge clk);
                wait_count = wait_count + 1;
            end
            if (entries_seen == before) begin
                $display("ERROR: directed walk %0d gave no entry", directed_walks);
                errors = errors + 1;
            end else if (last_entry[16:8] != 9'd200 + winner || last_entry[27] != !shared[winner] || last_entry[26] != tie ||
                         last_entry[45:28] != now[17:0] + offsets[4*winner +: 4]) begin
                $display("ERROR: directed walk %0d gave entry %h, expected partner %0d, local %b, tie %b",
                         directed_walks, last_entry, 200 + winner, !shared[winner], tie);
                errors = errors + 1;
            end else begin
                $display("event_min_tb: directed walk %0d, partner %0d, local %b, tie %b", directed_walks,
                         last_entry[16:8], last_entry[27], last_entry[26]);
            end
        end
    endtask

    always @(posedge clk) begin
        if (!reset) begin
            cycle = cycle + 1;
            check_outputs;
            update_reference;
            drive_next;
        end
    end

    initial begin
        clk = 1'b0;
        reset = 1'b1;
        soft_clear = 1'b0;
        spec_squash = 1'b0;
        spec_confirm = 1'b0;
        now = 24'hfffe00;
        res_valid = 1'b0;
        res_event = 1'b0;
        res_time = 24'd0;
        res_owner = 9'd0;
        res_partner = 9'd0;
        res_owner_counter = 4'd0;
        res_partner_counter = 4'd0;
        res_shared = 1'b0;
        res_last = 1'b0;
        res_tag = 1'b0;
        ins_ready = 1'b0;
        expect_head = 0;
        expect_tail = 0;
        ref_best_valid = 1'b0;
        ref_best_tag = 1'b0;
        ref_best_shared = 1'b0;
        ref_best_tie = 1'b0;
        ref_final_valid = 1'b0;
        ref_final_tag = 1'b0;
        ref_empty_valid = 1'b0;
        ref_empty_tag = 1'b0;
        walk_left = 0;
        walk_tag = 1'b0;
        peek_open = 1'b0;
        drain = 1'b0;
        cycle = 0;
        errors = 0;
        entries_seen = 0;
        empties_seen = 0;
        ties_seen = 0;
        shared_wins = 0;
        shared_ties = 0;
        directed_walks = 0;
        directed = 1'b0;
        last_entry = 46'd0;
        if (!$value$plusargs("break=%s", break_input))
            break_input = "none";
        clamps_seen = 0;
        squashes = 0;
        confirms = 0;
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        phase_cycles = 20000;
        if (!$value$plusargs("cycles=%d", phase_cycles))
            phase_cycles = 20000;
        $display("event_min_tb: seed %0d, %0d cycles", seed, phase_cycles);

        repeat (4) @(posedge clk);
        #0.1 reset = 1'b0;

        // Run random walks across the time wrap
        repeat (phase_cycles / 2) @(posedge clk);
        $display("event_min_tb: %0d cycles, %0d entries, %0d empty walks, %0d ties, %0d clamps, %0d squashes, %0d confirms",
                 cycle, entries_seen, empties_seen, ties_seen, clamps_seen, squashes, confirms);
        repeat (phase_cycles / 2) @(posedge clk);

        // Drain and check that nothing is left
        drain = 1'b1;
        wait_count = 0;
        while (wait_count < 200) begin
            @(posedge clk);
            wait_count = wait_count + 1;
        end
        while (expect_head < expect_tail && !expect_live[expect_head])
            expect_head = expect_head + 1;
        if (expect_head != expect_tail || ins_valid) begin
            $display("ERROR: %0d entries never left", expect_tail - expect_head);
            errors = errors + 1;
        end
        if (ties_seen == 0 || shared_wins == 0 || shared_ties == 0 || clamps_seen == 0 || squashes == 0 || empties_seen == 0) begin
            $display("ERROR: coverage missing (ties %0d, shared wins %0d, shared ties %0d, clamps %0d, squashes %0d, empties %0d)",
                     ties_seen, shared_wins, shared_ties, clamps_seen, squashes, empties_seen);
            errors = errors + 1;
        end
        $display("event_min_tb: %0d cycles, %0d entries, %0d empty walks, %0d ties (%0d shared over local, %0d shared ties), %0d clamps, %0d squashes, %0d confirms",
                 cycle, entries_seen, empties_seen, ties_seen, shared_wins, shared_ties, clamps_seen, squashes, confirms);

        // Run the directed walks of the same-tick rule. The first candidate
        // is in the lowest offset nibble and the lowest shared bit.
        directed = 1'b1;
        ins_ready <= 1'b1;
        spec_squash <= 1'b0;
        spec_confirm <= 1'b0;
        directed_walk(2, 16'h0055, 4'b0010, 1, 1'b0);
        directed_walk(2, 16'h0055, 4'b0001, 0, 1'b0);
        directed_walk(2, 16'h0055, 4'b0011, 0, 1'b1);
        directed_walk(4, 16'h5555, 4'b1010, 1, 1'b1);
        directed_walk(3, 16'h0455, 4'b0011, 2, 1'b0);
        directed_walk(3, 16'h0566, 4'b0111, 2, 1'b0);
        directed_walk(2, 16'h0054, 4'b0010, 0, 1'b0);
        if (errors == 0)
            $display("PASS event_min_tb");
        else
            $display("FAIL event_min_tb: %0d errors", errors);
        $finish;
    end

endmodule
