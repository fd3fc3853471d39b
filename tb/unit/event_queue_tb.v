// Event queue testbench

`timescale 1ns / 1ps

module event_queue_tb;

    parameter QUEUE_NODES = 16;
    parameter OPERATIONS = 6000;

    localparam CAPACITY = 32 * QUEUE_NODES;
    localparam SPAN = 18'h1FC00;
    localparam INSERT_LIMIT = 34;
    localparam POP_LIMIT = 3;

    reg         clk;
    reg         reset;
    reg         soft_clear;
    reg         ins_valid;
    reg  [45:0] ins_entry;
    reg         pop;
    reg         clear_peak;
    reg         run;
    reg         bist_select;
    reg         bist_ce;
    reg         bist_we;
    reg  [7:0]  bist_addr;
    reg         bist_data;
    reg         bist_compare;
    reg         bist_expect;
    reg         bist_clear;

    wire                   ins_ready;
    wire                   ins_done;
    wire                   head_valid;
    wire [45:0]            head_entry;
    wire                   idle;
    wire                   evict_valid;
    wire [45:0]            evict_entry;
    wire [9:0]             count;
    wire [9:0]             peak;
    wire [QUEUE_NODES-1:0] bist_fail;

    event_queue #(
        .QUEUE_NODES (QUEUE_NODES)
    ) dut (
        .clk          (clk),
        .reset        (reset),
        .soft_clear   (soft_clear),
        .test_enable  (1'b0),
        .ins_valid    (ins_valid),
        .ins_ready    (ins_ready),
        .ins_entry    (ins_entry),
        .ins_done     (ins_done),
        .head_valid   (head_valid),
        .head_entry   (head_entry),
        .pop          (pop),
        .idle         (idle),
        .evict_valid  (evict_valid),
        .evict_entry  (evict_entry),
        .count        (count),
        .peak         (peak),
        .clear_peak   (clear_peak),
        .run          (run),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Reference list, earliest first. An entry's key is its 18-bit tick,
    // its local bit and its tie bit. At one tick shared entries go before
    // local ones and a tied shared entry after the untied ones, and equal
    // keys stay in insertion order.
    reg [45:0] model [0:CAPACITY];
    integer    model_size;
    reg [17:0] now;

    // Outstanding work
    reg        insert_open;
    integer    insert_start;
    integer    insert_limit;
    reg        evict_expected;
    reg [45:0] evict_expected_entry;
    integer    pop_start;
    reg        pop_open;
    reg [9:0]  peak_model;

    // Statistics
    integer cycle;
    integer errors;
    integer inserts;
    integer pops;
    integer both;
    integer evictions;
    integer ties;
    integer shared_ahead;
    integer tied_behind;
    integer front_inserts;
    integer wraps;
    integer resets_busy;
    integer clears_busy;
    integer first_cycle_inserts;
    integer fills;
    integer longest_insert;
    integer longest_combined;
    integer new_evictions;
    reg     insert_with_pop;
    integer longest_pop;
    integer operations;
    integer seed;
    integer phase;
    integer overfill;
    integer i;
    integer position;
    integer choice;
    reg     reset_pending;
    reg     after_reset;

    function earlier;
        input [45:0] a;
        input [45:0] b;
        reg   [17:0] difference;
        begin
            difference = a[45:28] - b[45:28];
            if (difference != 18'd0)
                earlier = difference[17];
            else if (a[27] != b[27])
                earlier = !a[27];
            else
                earlier = !a[27] && !a[26] && b[26];
        end
    endfunction

    // Insert into the reference list and note a pushed-out entry
    task model_insert;
        input [45:0] value;
        begin
            position = model_size;
            for (i = model_size - 1; i >= 0; i = i - 1) begin
                if (earlier(value, model[i]))
                    position = i;
            end
            if (position > 0 && model[position-1][45:26] == value[45:26])
                ties = ties + 1;
            if (position < model_size && model[position][45:28] == value[45:28] && model[position][27] && !value[27])
                shared_ahead = shared_ahead + 1;
            if (position > 0 && model[position-1][45:28] == value[45:28] && !model[position-1][27] && !model[position-1][26] && value[26])
                tied_behind = tied_behind + 1;
            if (position == 0)
                front_inserts = front_inserts + 1;
            for (i = model_size; i > position; i = i - 1)
                model[i] = model[i-1];
            model[position] = value;
            model_size = model_size + 1;
            if (model_size > CAPACITY) begin
                evict_expected = 1'b1;
                evict_expected_entry = model[CAPACITY];
                model_size = CAPACITY;
                evictions = evictions + 1;
                if (evict_expected_entry === value)
                    new_evictions = new_evictions + 1;
            end
        end
    endtask

    task model_pop;
        begin
            if (model[0][45:28] < now)
                wraps = wraps + 1;
            now = model[0][45:28];
            for (i = 0; i < model_size - 1; i = i + 1)
                model[i] = model[i+1];
            model_size = model_size - 1;
        end
    endtask

    // Draw a new entry tick within the window ahead of now, local or
    // shared, and one shared entry in four tied
    function [45:0] new_entry;
        input integer kind;
        reg [17:0] offset;
        reg [17:0] time_value;
        reg        local_entry;
        begin
            offset = $random(seed);
            if (kind < 60) begin
                time_value = now + (offset % SPAN);
            end else if (kind < 80 && model_size > 0) begin
                time_value = model[{$random(seed)} % model_size][45:28];
            end else if (kind < 90) begin
                time_value = now + (offset % 18'd8);
            end else begin
                time_value = now + SPAN - 18'd1 - (offset % 18'd4);
            end
            local_entry = $random(seed);
            new_entry = {time_value, local_entry, !local_entry && (($random(seed) & 3) == 0), 26'd0};
            new_entry[25:0] = $random(seed);
        end
    endfunction

    task clear_model;
        begin
            model_size = 0;
            insert_open = 1'b0;
            pop_open = 1'b0;
            evict_expected = 1'b0;
        end
    endtask

    // Check the ports against the model
    task check_ports;
        begin
            if (reset || soft_clear) begin
                if (ins_ready || head_valid) begin
                    $display("ERROR cycle %0d: ready %b head_valid %b in reset", cycle, ins_ready, head_valid);
                    errors = errors + 1;
                end
            end else begin
                if (ins_ready !== idle) begin
                    $display("ERROR cycle %0d: ins_ready %b idle %b", cycle, ins_ready, idle);
                    errors = errors + 1;
                end
                if (idle && !insert_open && !pop_open) begin
                    if (head_valid !== (model_size != 0)) begin
                        $display("ERROR cycle %0d: head_valid %b with %0d entries", cycle, head_valid, model_size);
                        errors = errors + 1;
                    end else if (head_valid && head_entry !== model[0]) begin
                        $display("ERROR cycle %0d: head %h, expected %h", cycle, head_entry, model[0]);
                        errors = errors + 1;
                    end
                    if (count !== model_size) begin
                        $display("ERROR cycle %0d: count %0d, expected %0d", cycle, count, model_size);
                        errors = errors + 1;
                    end
                end
                if (!idle && head_valid) begin
                    $display("ERROR cycle %0d: head_valid while busy", cycle);
                    errors = errors + 1;
                end
            end
            if (peak !== peak_model) begin
                $display("ERROR cycle %0d: peak %0d, expected %0d", cycle, peak, peak_model);
                errors = errors + 1;
            end
            if (evict_valid) begin
                if (!evict_expected) begin
                    $display("ERROR cycle %0d: unexpected eviction of %h", cycle, evict_entry);
                    errors = errors + 1;
                end else if (evict_entry !== evict_expected_entry) begin
                    $display("ERROR cycle %0d: evicted %h, expected %h", cycle, evict_entry, evict_expected_entry);
                    errors = errors + 1;
                end
                evict_expected = 1'b0;
            end
            if (ins_done) begin
                if (!insert_open) begin
                    $display("ERROR cycle %0d: ins_done without an insert", cycle);
                    errors = errors + 1;
                end else begin
                    if (evict_expected) begin
                        $display("ERROR cycle %0d: insert done before its eviction", cycle);
                        errors = errors + 1;
                    end
                    if (insert_with_pop && cycle - insert_start > longest_combined)
                        longest_combined = cycle - insert_start;
                    if (!insert_with_pop && cycle - insert_start > longest_insert)
                        longest_insert = cycle - insert_start;
                    if (cycle - insert_start > insert_limit) begin
                        $display("ERROR cycle %0d: insert took %0d cycles", cycle, cycle - insert_start);
                        errors = errors + 1;
                    end
                    if (!idle) begin
                        $display("ERROR cycle %0d: ins_done while busy", cycle);
                        errors = errors + 1;
                    end
                end
                insert_open = 1'b0;
            end
            if (pop_open && idle) begin
                if (cycle - pop_start > longest_pop)
                    longest_pop = cycle - pop_start;
                pop_open = 1'b0;
            end
            if (pop_open && cycle - pop_start > POP_LIMIT && !insert_open) begin
                $display("ERROR cycle %0d: pop not finished", cycle);
                errors = errors + 1;
                pop_open = 1'b0;
            end
        end
    endtask

    // Mirror the peak register from the count port
    always @(posedge clk) begin
        if (reset || soft_clear || clear_peak)
            peak_model <= 10'd0;
        else if (run && count > peak_model)
            peak_model <= count;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drive one operation a cycle at the falling edge
    task step;
        begin
            @(negedge clk);
            check_ports;
            ins_valid = 1'b0;
            pop = 1'b0;
            reset = 1'b0;
            soft_clear = 1'b0;
            clear_peak = ($random(seed) % 1000) == 0;
            if ($random(seed) % 3000 == 0)
                run = ~run;
            choice = {$random(seed)} % 100;

            // Let ins_ready settle after the clear inputs fall
            #0.1;

            // Reset or clear in the middle of an insert
            if (reset_pending && insert_open && cycle - insert_start > 2 + ({$random(seed)} % 30)) begin
                reset_pending = 1'b0;
                after_reset = 1'b1;
                if ({$random(seed)} % 2) begin
                    reset = 1'b1;
                    resets_busy = resets_busy + 1;
                    repeat ({$random(seed)} % 3) begin
                        @(negedge clk);
                        check_ports;
                    end
                end else begin
                    soft_clear = 1'b1;
                    clears_busy = clears_busy + 1;
                end
                clear_model;
            end else if (ins_ready) begin
                if (head_valid && choice < phase_pop(phase)) begin
                    pop = 1'b1;
                    pops = pops + 1;
                    model_pop;
                end
                if ({$random(seed)} % 100 < phase_insert(phase) || after_reset) begin
                    ins_valid = 1'b1;
                    ins_entry = new_entry({$random(seed)} % 100);
                    if (after_reset)
                        first_cycle_inserts = first_cycle_inserts + 1;
                    inserts = inserts + 1;
                    operations = operations + 1;
                    if (pop)
                        both = both + 1;
                    model_insert(ins_entry);
                    insert_open = 1'b1;
                    insert_start = cycle;
                    insert_with_pop = pop;
                    insert_limit = pop ? INSERT_LIMIT + 2 : INSERT_LIMIT;
                end
                if (pop && !ins_valid) begin
                    pop_open = 1'b1;
                    pop_start = cycle;
                end
                after_reset = 1'b0;
            end else if ($random(seed) % 4 == 0) begin
                // Offer an entry that must not be taken while busy
                ins_valid = 1'b1;
                ins_entry = new_entry({$random(seed)} % 100);
            end
        end
    endtask

    // Move between the fill, mix and drain phases after each operation
    task next_phase;
        begin
            if (phase == 0 && model_size == CAPACITY && ins_valid) begin
                overfill = overfill + 1;
                if (overfill == 60) begin
                    fills = fills + 1;
                    overfill = 0;
                    phase = 1;
                    $display("event_queue_tb: cycle %0d, %0d operations, full with %0d evictions, mixing", cycle, operations, evictions);
                end
            end else if (phase == 1 && {$random(seed)} % 150 == 0) begin
                phase = 2;
                $display("event_queue_tb: cycle %0d, %0d operations, %0d entries, draining", cycle, operations, model_size);
            end else if (phase == 2 && model_size == 0) begin
                phase = ({$random(seed)} % 3 == 0) ? 1 : 0;
                $display("event_queue_tb: cycle %0d, %0d operations, drained, now %h", cycle, operations, now);
            end
            if (phase == 1 && {$random(seed)} % 60 == 0)
                reset_pending = 1'b1;
        end
    endtask

    function integer phase_pop;
        input integer kind;
        begin
            case (kind)
                0: phase_pop = 3;
                1: phase_pop = 50;
                default: phase_pop = 95;
            endcase
        end
    endfunction

    function integer phase_insert;
        input integer kind;
        begin
            case (kind)
                0: phase_insert = 97;
                1: phase_insert = 50;
                default: phase_insert = 5;
            endcase
        end
    endfunction

    // March the register files over the BIST bus and clear as BIST ends
    task bist_pass;
        input expect_value;
        integer address;
        begin
            @(negedge clk);
            bist_select = 1'b1;
            bist_clear = 1'b1;
            @(negedge clk);
            bist_clear = 1'b0;
            for (address = 0; address < 32; address = address + 1) begin
                bist_ce = 1'b1;
                bist_we = 1'b1;
                bist_addr = address;
                bist_data = 1'b0;
                @(negedge clk);
            end
            for (address = 0; address < 32; address = address + 1) begin
                bist_ce = 1'b1;
                bist_we = 1'b0;
                bist_addr = address;
                bist_compare = 1'b1;
                bist_expect = expect_value;
                @(negedge clk);
            end
            bist_ce = 1'b0;
            bist_compare = 1'b0;
            @(negedge clk);
            @(negedge clk);
            if (bist_fail !== {QUEUE_NODES{expect_value}}) begin
                $display("ERROR: BIST fail bits %b, expected all %b", bist_fail, expect_value);
                errors = errors + 1;
            end
            bist_select = 1'b0;
            soft_clear = 1'b1;
            @(negedge clk);
            soft_clear = 1'b0;
            clear_model;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("event_queue_tb: %0d nodes, %0d entries, seed %0d", QUEUE_NODES, CAPACITY, seed);

        cycle = 0;
        errors = 0;
        inserts = 0;
        pops = 0;
        both = 0;
        evictions = 0;
        ties = 0;
        shared_ahead = 0;
        tied_behind = 0;
        front_inserts = 0;
        wraps = 0;
        resets_busy = 0;
        clears_busy = 0;
        first_cycle_inserts = 0;
        fills = 0;
        longest_insert = 0;
        longest_combined = 0;
        new_evictions = 0;
        insert_with_pop = 1'b0;
        longest_pop = 0;
        operations = 0;
        now = $random(seed);
        peak_model = 10'd0;
        reset_pending = 1'b0;
        after_reset = 1'b0;
        clear_model;

        reset = 1'b1;
        soft_clear = 1'b0;
        ins_valid = 1'b0;
        ins_entry = 46'd0;
        pop = 1'b0;
        clear_peak = 1'b0;
        run = 1'b1;
        bist_select = 1'b0;
        bist_ce = 1'b0;
        bist_we = 1'b0;
        bist_addr = 8'd0;
        bist_data = 1'b0;
        bist_compare = 1'b0;
        bist_expect = 1'b0;
        bist_clear = 1'b0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Fill past capacity, mix, drain, and repeat
        phase = 0;
        overfill = 0;
        while (operations < OPERATIONS) begin
            step;
            if (ins_valid && ins_ready || pop && head_valid)
                next_phase;
        end

        // Let the last insert land
        repeat (40) begin
            @(negedge clk);
            check_ports;
            ins_valid = 1'b0;
            pop = 1'b0;
        end

        $display("event_queue_tb: BIST march and clear");
        bist_pass(1'b0);
        bist_pass(1'b1);
        @(negedge clk);
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        @(negedge clk);
        if (bist_fail !== {QUEUE_NODES{1'b0}}) begin
            $display("ERROR: BIST fail bits %b after clear", bist_fail);
            errors = errors + 1;
        end

        // Use the queue again after the march
        operations = 0;
        phase = 1;
        while (operations < 200)
            step;
        repeat (40) begin
            @(negedge clk);
            check_ports;
            ins_valid = 1'b0;
            pop = 1'b0;
        end

        $display("event_queue_tb: %0d cycles, %0d inserts, %0d pops, %0d together, %0d evictions (%0d of the new entry), %0d ties, %0d at the front",
                 cycle, inserts, pops, both, evictions, new_evictions, ties, front_inserts);
        $display("event_queue_tb: %0d shared entries placed ahead of a local one of their tick, %0d tied entries behind an untied one",
                 shared_ahead, tied_behind);
        $display("event_queue_tb: %0d fills, %0d time wraps, %0d resets and %0d clears in an insert, %0d inserts right after them",
                 fills, wraps, resets_busy, clears_busy, first_cycle_inserts);
        $display("event_queue_tb: longest insert %0d cycles, with a pop %0d cycles, longest pop %0d cycles", longest_insert, longest_combined, longest_pop);
        if (fills < 1 || wraps < 2 || evictions < 20 || new_evictions < 1 || ties < 100 || shared_ahead < 20 || tied_behind < 5 || resets_busy < 1 || clears_busy < 1 || both < 10) begin
            $display("ERROR: coverage missing");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS event_queue_tb %0d nodes", QUEUE_NODES);
        else
            $display("FAIL event_queue_tb %0d nodes: %0d errors", QUEUE_NODES, errors);
        $finish;
    end

endmodule
