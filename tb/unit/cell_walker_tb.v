// Cell walker testbench

`timescale 1ns / 1ps

module cell_walker_tb;

    reg clk;
    reg reset;
    reg soft_clear;
    reg spec_squash;
    reg spec_confirm;
    reg walk_valid;
    wire walk_ready;
    reg [8:0] walk_id;
    reg [8:0] walk_cell;
    reg walk_halo;
    reg walk_tag;
    wire cell_read0;
    wire [7:0] cell_addr0;
    wire cell_read1;
    wire [7:0] cell_addr1;
    reg cell_grant;
    reg [33:0] cell_rdata0;
    reg [33:0] cell_rdata1;
    wire item_valid;
    reg item_ready;
    wire item_start;
    wire [8:0] item_i;
    wire [8:0] item_j;
    wire item_self;
    wire item_last;
    wire item_tag;
    wire item_halo_walk;
    wire walk_empty;
    wire walk_empty_tag;
    wire idle;

    cell_walker dut (
        .clk            (clk),
        .reset          (reset),
        .soft_clear     (soft_clear),
        .spec_squash    (spec_squash),
        .spec_confirm   (spec_confirm),
        .walk_valid     (walk_valid),
        .walk_ready     (walk_ready),
        .walk_id        (walk_id),
        .walk_cell      (walk_cell),
        .walk_halo      (walk_halo),
        .walk_tag       (walk_tag),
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
        .walk_empty     (walk_empty),
        .walk_empty_tag (walk_empty_tag),
        .idle           (idle)
    );

    always #0.5 clk = ~clk;

    // Cell contents by cell number {x, y, z}
    reg [33:0] cells [0:511];
    reg [8:0]  home [0:511];
    reg        placed [0:511];

    // Walks and their expected items
    integer    walk_count;
    reg [8:0]  walk_record_id [0:4095];
    reg        walk_record_halo [0:4095];
    reg        walk_record_tag [0:4095];
    reg        walk_record_killed [0:4095];
    integer    walk_record_base [0:4095];
    integer    walk_record_length [0:4095];
    reg [8:0]  expect_j [0:262143];
    reg        expect_start [0:262143];
    reg        expect_self [0:262143];
    integer    expect_fill;

    integer check_walk;
    integer check_item;
    integer cycle;
    integer errors;
    integer items_seen;
    integer walks_done;
    integer empties_seen;
    integer killed_walks;
    integer busy_cycles;
    integer phase_items;
    integer squashes;
    integer confirms;
    integer seed;
    integer grant_percent;
    integer ready_percent;
    integer walk_percent;
    integer halo_percent;
    reg     peek_open;
    reg     traffic;
    integer i;
    integer x;
    integer y;
    integer z;
    integer s;
    integer n;

    function [8:0] cell_number;
        input integer cx;
        input integer cy;
        input integer cz;
        begin
            cell_number = cx * 64 + cy * 8 + cz;
        end
    endfunction

    // Build the expected item list of one walk in the documented order
    task add_walk;
        input [8:0] id;
        input [8:0] walked_cell;
        input       halo;
        input       tag;
        integer dx;
        integer dy;
        integer dz;
        integer nx;
        integer ny;
        integer nz;
        integer slot;
        integer partners;
        reg [33:0] word;
        begin
            walk_record_id[walk_count] = id;
            walk_record_halo[walk_count] = halo;
            walk_record_tag[walk_count] = tag;
            walk_record_killed[walk_count] = 1'b0;
            walk_record_base[walk_count] = expect_fill;
            expect_j[expect_fill] = id;
            expect_start[expect_fill] = 1'b1;
            expect_self[expect_fill] = 1'b0;
            expect_fill = expect_fill + 1;
            if (!halo) begin
                expect_j[expect_fill] = id;
                expect_start[expect_fill] = 1'b0;
                expect_self[expect_fill] = 1'b1;
                expect_fill = expect_fill + 1;
            end
            partners = 0;
            for (dz = -1; dz <= 1; dz = dz + 1)
                for (dy = -1; dy <= 1; dy = dy + 1)
                    for (dx = -1; dx <= 1; dx = dx + 1) begin
                        nx = walked_cell[8:6] + dx;
                        ny = walked_cell[5:3] + dy;
                        nz = walked_cell[2:0] + dz;
                        if (nx >= 0 && nx <= 7 && ny >= 0 && ny <= 7 && nz >= 0 && nz <= 7
                            && (!halo || (nx >= 1 && nx <= 6 && ny >= 1 && ny <= 6 && nz >= 1 && nz <= 6))) begin
                            word = cells[cell_number(nx, ny, nz)];
                            for (slot = 0; slot < 3; slot = slot + 1) begin
                                if (word[slot * 10 + 9] && word[slot * 10 +: 9] != id) begin
                                    expect_j[expect_fill] = word[slot * 10 +: 9];
                                    expect_start[expect_fill] = 1'b0;
                                    expect_self[expect_fill] = 1'b0;
                                    expect_fill = expect_fill + 1;
                                    partners = partners + 1;
                                end
                            end
                        end
                    end
            walk_record_length[walk_count] = expect_fill - walk_record_base[walk_count];
            if (halo && partners == 0) begin
                walk_record_length[walk_count] = 0;
                expect_fill = walk_record_base[walk_count];
            end
            walk_count = walk_count + 1;
        end
    endtask

    // Skip walks that squash removed
    task skip_killed;
        begin
            while (check_walk < walk_count && walk_record_killed[check_walk]) begin
                check_walk = check_walk + 1;
                check_item = 0;
            end
        end
    endtask

    task check_item_out;
        integer index;
        reg expect_last;
        begin
            skip_killed;
            if (check_walk >= walk_count) begin
                $display("ERROR cycle %0d: item with no walk", cycle);
                errors = errors + 1;
            end else if (walk_record_length[check_walk] == 0) begin
                $display("ERROR cycle %0d: item j %0d for empty walk %0d", cycle, item_j, check_walk);
                errors = errors + 1;
            end else begin
                index = walk_record_base[check_walk] + check_item;
                expect_last = check_item == walk_record_length[check_walk] - 1;
                if (item_j !== expect_j[index] || item_i !== walk_record_id[check_walk]
                    || item_start !== expect_start[index] || item_self !== expect_self[index]
                    || item_last !== expect_last || item_halo_walk !== walk_record_halo[check_walk]
                    || item_tag !== walk_record_tag[check_walk]) begin
                    $display("ERROR cycle %0d: walk %0d item %0d: i %0d j %0d start %b self %b last %b tag %b halo %b, expected i %0d j %0d start %b self %b last %b tag %b halo %b",
                             cycle, check_walk, check_item, item_i, item_j, item_start, item_self, item_last, item_tag, item_halo_walk,
                             walk_record_id[check_walk], expect_j[index], expect_start[index], expect_self[index], expect_last,
                             walk_record_tag[check_walk], walk_record_halo[check_walk]);
                    errors = errors + 1;
                end
                items_seen = items_seen + 1;
                check_item = check_item + 1;
                if (expect_last) begin
                    check_walk = check_walk + 1;
                    check_item = 0;
                    walks_done = walks_done + 1;
                end
            end
        end
    endtask

    task check_empty_out;
        begin
            skip_killed;
            if (check_walk >= walk_count || walk_record_length[check_walk] != 0) begin
                $display("ERROR cycle %0d: walk_empty for walk %0d with items", cycle, check_walk);
                errors = errors + 1;
            end else begin
                if (walk_empty_tag !== walk_record_tag[check_walk]) begin
                    $display("ERROR cycle %0d: walk_empty_tag %b", cycle, walk_empty_tag);
                    errors = errors + 1;
                end
                check_walk = check_walk + 1;
                check_item = 0;
                empties_seen = empties_seen + 1;
            end
        end
    endtask

    // Serve cell reads as the store would, one cycle after the grant
    function [33:0] bank_word;
        input       bank;
        input [7:0] address;
        reg [2:0] bx;
        reg [2:0] by;
        reg [2:0] bz;
        begin
            bx = address[7:5];
            by = address[4:2];
            bz = {address[1:0], bank ^ bx[0] ^ by[0]};
            bank_word = cells[{bx, by, bz}];
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            cycle = 0;
        end else begin
            cycle = cycle + 1;
            if (!idle)
                busy_cycles = busy_cycles + 1;

            // Check the item and empty outputs of this cycle
            if (item_valid && item_ready)
                check_item_out;
            if (walk_empty)
                check_empty_out;

            // Apply squash and confirm to the records
            if (spec_squash) begin
                for (n = 0; n < walk_count; n = n + 1)
                    if (walk_record_tag[n] && n >= check_walk && !walk_record_killed[n]) begin
                        walk_record_killed[n] = 1'b1;
                        killed_walks = killed_walks + 1;
                    end
                if (check_walk < walk_count && walk_record_killed[check_walk]) begin
                    check_walk = check_walk + 1;
                    check_item = 0;
                end
            end
            if (spec_confirm)
                for (n = 0; n < walk_count; n = n + 1)
                    walk_record_tag[n] = 1'b0;

            // Record an accepted walk
            if (walk_valid && walk_ready && !(walk_tag && spec_squash))
                add_walk(walk_id, walk_cell, walk_halo, walk_tag & ~spec_confirm);

            // Deliver read data of the granted reads, garbage otherwise
            if (cell_read0 && cell_grant)
                cell_rdata0 <= bank_word(1'b0, cell_addr0);
            else
                cell_rdata0 <= {$random(seed), $random(seed)};
            if (cell_read1 && cell_grant)
                cell_rdata1 <= bank_word(1'b1, cell_addr1);
            else
                cell_rdata1 <= {$random(seed), $random(seed)};

            // Drive the next cycle
            cell_grant <= ($random(seed) % 100 + 100) % 100 < grant_percent;
            item_ready <= ($random(seed) % 100 + 100) % 100 < ready_percent;
            spec_squash <= 1'b0;
            spec_confirm <= 1'b0;
            if (peek_open && ($random(seed) & 63) == 0) begin
                if ($random(seed) & 1) begin
                    spec_squash <= 1'b1;
                    squashes = squashes + 1;
                end else begin
                    spec_confirm <= 1'b1;
                    confirms = confirms + 1;
                end
                peek_open = 1'b0;
            end else if (traffic && !peek_open && ($random(seed) & 31) == 0) begin
                peek_open = 1'b1;
            end
            if (!(walk_valid && !walk_ready) || !traffic) begin
                walk_valid <= 1'b0;
                if (traffic && ($random(seed) % 100 + 100) % 100 < walk_percent) begin
                    walk_valid <= 1'b1;
                    pick_walk;
                end
            end
        end
    end

    // Pick a listed particle or, now and then, a cell of the frame edge
    task pick_walk;
        integer id;
        integer tries;
        begin
            id = ($random(seed) & 511);
            tries = 0;
            while (tries < 20 && (!placed[id] || (($random(seed) % 100 + 100) % 100 < halo_percent) != is_halo(home[id]))) begin
                id = ($random(seed) & 511);
                tries = tries + 1;
            end
            walk_id <= id;
            walk_cell <= home[id];
            // Flip the halo flag now and then, so local walks also meet the frame edge
            walk_halo <= is_halo(home[id]) ^ (($random(seed) & 7) == 0);
            walk_tag <= peek_open;
        end
    endtask

    function is_halo;
        input [8:0] walked_cell;
        begin
            is_halo = walked_cell[8:6] == 0 || walked_cell[8:6] == 7 || walked_cell[5:3] == 0 || walked_cell[5:3] == 7 || walked_cell[2:0] == 0 || walked_cell[2:0] == 7;
        end
    endfunction

    // Fill the cells at random
    task fill_cells;
        input integer density;
        integer next_id;
        integer slot;
        integer limit;
        begin
            next_id = 0;
            for (i = 0; i < 512; i = i + 1) begin
                placed[i] = 1'b0;
                home[i] = ($random(seed) & 511);
                cells[i] = 34'b0;
            end
            for (x = 0; x < 8; x = x + 1)
                for (y = 0; y < 8; y = y + 1)
                    for (z = 0; z < 8; z = z + 1) begin
                        limit = density;
                        // Leave local cells near the x = 7, y = 7 edge empty, so halo walks there find nothing
                        if (x >= 5 && x <= 6 && y >= 5 && y <= 6)
                            limit = 0;
                        for (slot = 0; slot < 3; slot = slot + 1) begin
                            if (next_id < 512 && ($random(seed) % 100 + 100) % 100 < limit) begin
                                cells[cell_number(x, y, z)][slot * 10 +: 10] = {1'b1, next_id[8:0]};
                                placed[next_id] = 1'b1;
                                home[next_id] = cell_number(x, y, z);
                                next_id = next_id + 1;
                            end
                        end
                        if (($random(seed) & 15) == 0)
                            cells[cell_number(x, y, z)][30] = 1'b1;
                        if (($random(seed) & 7) == 0)
                            cells[cell_number(x, y, z)][33:31] = 3'b101;
                    end
            $display("cell_walker_tb: %0d particles listed at density %0d%%", next_id, density);
        end
    endtask

    // Wait until the walker has drained
    task wait_idle;
        integer count;
        begin
            count = 0;
            while (count < 20000 && !(idle && !walk_valid)) begin
                @(posedge clk);
                count = count + 1;
            end
            repeat (4) @(posedge clk);
        end
    endtask

    task run_phase;
        input integer cycles;
        input integer density;
        input integer grant;
        input integer ready;
        input integer walks;
        input integer halo;
        begin
            fill_cells(density);
            busy_cycles = 0;
            phase_items = items_seen;
            grant_percent = grant;
            ready_percent = ready;
            walk_percent = walks;
            halo_percent = halo;
            traffic = 1'b1;
            repeat (cycles) @(posedge clk);
            traffic = 1'b0;
            if (peek_open) begin
                @(negedge clk);
                spec_confirm = 1'b1;
                @(negedge clk);
                spec_confirm = 1'b0;
                peek_open = 1'b0;
                confirms = confirms + 1;
            end
            ready_percent = 100;
            grant_percent = 100;
            wait_idle;
            $display("cell_walker_tb: phase done at cycle %0d: %0d walks, %0d items, %0d complete, %0d empty, %0d killed, %0d squashes, %0d confirms",
                     cycle, walk_count, items_seen, walks_done, empties_seen, killed_walks, squashes, confirms);
            $display("cell_walker_tb: %0d items in %0d busy cycles", items_seen - phase_items, busy_cycles);
        end
    endtask

    initial begin
        clk = 1'b0;
        reset = 1'b1;
        soft_clear = 1'b0;
        spec_squash = 1'b0;
        spec_confirm = 1'b0;
        walk_valid = 1'b0;
        walk_id = 9'd0;
        walk_cell = 9'd0;
        walk_halo = 1'b0;
        walk_tag = 1'b0;
        cell_grant = 1'b0;
        cell_rdata0 = 34'd0;
        cell_rdata1 = 34'd0;
        item_ready = 1'b0;
        walk_count = 0;
        expect_fill = 0;
        check_walk = 0;
        check_item = 0;
        errors = 0;
        items_seen = 0;
        walks_done = 0;
        empties_seen = 0;
        killed_walks = 0;
        busy_cycles = 0;
        squashes = 0;
        confirms = 0;
        peek_open = 1'b0;
        traffic = 1'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("cell_walker_tb: seed %0d", seed);

        repeat (4) @(posedge clk);
        #0.1 reset = 1'b0;

        // Dense cells, free flow, to measure the item rate
        run_phase(3000, 60, 100, 100, 100, 0);

        // Sparse cells, free flow
        run_phase(3000, 15, 100, 100, 30, 30);

        // Dense cells, back-pressure and denied grants
        run_phase(6000, 70, 60, 50, 50, 30);

        // Mostly halo walks with slow grants
        run_phase(4000, 40, 30, 80, 60, 80);

        // Full cells and a stalled item port
        run_phase(4000, 100, 80, 20, 80, 20);

        skip_killed;
        if (check_walk != walk_count) begin
            $display("ERROR: %0d walks never finished", walk_count - check_walk);
            errors = errors + 1;
        end
        if (!idle) begin
            $display("ERROR: walker not idle at the end");
            errors = errors + 1;
        end
        if (empties_seen == 0 || killed_walks == 0 || walks_done == 0) begin
            $display("ERROR: coverage missing (empty %0d, killed %0d, complete %0d)", empties_seen, killed_walks, walks_done);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS cell_walker_tb");
        else
            $display("FAIL cell_walker_tb: %0d errors", errors);
        $finish;
    end

endmodule
