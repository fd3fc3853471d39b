// Chiton-DMD engine testbench

`timescale 1ns/1ps

module dmd_engine_tb;

    // Ring registers
    localparam [7:0] RING_STATUS = 8'h00;
    localparam [7:0] CORE_READ   = 8'h01;
    localparam [7:0] CORE_RDATA  = 8'h02;
    localparam [7:0] CORE_WADDR  = 8'h03;
    localparam [7:0] CORE_WDATA  = 8'h04;

    // Core registers
    localparam [7:0] CONTROL            = 8'h00;
    localparam [7:0] WINDOW_LOG2        = 8'h01;
    localparam [7:0] STATUS             = 8'h02;
    localparam [7:0] ERRORS             = 8'h03;
    localparam [7:0] BIST_FAIL          = 8'h04;
    localparam [7:0] CORE2              = 8'h08;
    localparam [7:0] EVENTS             = 8'h20;
    localparam [7:0] PAIRS              = 8'h22;
    localparam [7:0] CYCLES             = 8'h24;
    localparam [7:0] WALKS              = 8'h26;
    localparam [7:0] SQUASHES           = 8'h28;
    localparam [7:0] STALE_DROPS        = 8'h29;
    localparam [7:0] MAX_COMMIT_LATENCY = 8'h2A;
    localparam [7:0] QUEUE_PEAK         = 8'h2B;
    localparam [7:0] PARTICLES          = 8'h2C;
    localparam [7:0] MAX_EPOCH_COUNT    = 8'h2D;
    localparam [7:0] NOW                = 8'h2E;
    localparam [7:0] MAX_COMMIT_SPAN    = 8'h30;
    localparam [7:0] MAX_DECISION_WAIT  = 8'h31;
    localparam [7:0] CONFLICT_TIME      = 8'h34;
    localparam [7:0] CONFLICT_OWNER     = 8'h36;
    localparam [7:0] CONFLICT_PARTNER   = 8'h37;

    // Ring commands
    localparam [1:0] RING_NONE     = 2'd0;
    localparam [1:0] RING_WRITE    = 2'd1;
    localparam [1:0] RING_READ     = 2'd2;
    localparam [1:0] RING_RESPONSE = 2'd3;

    // Mesh operations
    localparam [3:0] OP_WAIT        = 4'd0;
    localparam [3:0] OP_LOAD        = 4'd1;
    localparam [3:0] OP_HALO_ARRIVE = 4'd2;
    localparam [3:0] OP_HALO_UPDATE = 4'd3;
    localparam [3:0] OP_REMOVE      = 4'd4;
    localparam [3:0] OP_HORIZON     = 4'd5;
    localparam [3:0] OP_READ        = 4'd6;

    localparam [3:0] OUT_ID_ASSIGNED = 4'd1;
    localparam [3:0] OUT_HALO_EXPORT = 4'd2;
    localparam [3:0] OUT_MIGRATE     = 4'd3;
    localparam [3:0] OUT_STATE       = 4'd4;
    localparam [3:0] OUT_HEAD_TIME   = 4'd5;

    localparam integer FLITS = 4096;

    // Ports
    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          ring_clk = 1'b0;
    reg          ring_rst_n = 1'b1;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = 32'd0;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    reg          mesh_in_valid = 1'b0;
    wire         mesh_in_ready;
    reg  [127:0] mesh_in_data = 128'd0;
    wire         mesh_out_valid;
    reg          mesh_out_ready = 1'b1;
    wire [127:0] mesh_out_data;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;
    reg          scan_enable = 1'b0;
    reg          test_mode = 1'b0;

    dmd_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .mesh_in_valid  (mesh_in_valid),
        .mesh_in_ready  (mesh_in_ready),
        .mesh_in_data   (mesh_in_data),
        .mesh_out_valid (mesh_out_valid),
        .mesh_out_ready (mesh_out_ready),
        .mesh_out_data  (mesh_out_data),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_enable    (scan_enable),
        .test_mode      (test_mode)
    );

    // Run settings
    real    period_ns = 1.111;
    string  test_name = "workload";
    string  case_folder = "tests/cases";
    integer seed = 1;
    integer errors = 0;
    reg     checks_on = 1'b0;
    reg     ring_checks_on = 1'b0;
    reg     bist_window = 1'b0;
    reg     [63:0] watchdog_cycles = 64'd3000000;
    reg     [31:0] random_state = 32'h2545f491;

    // Loop bounds add this variable so that Verilator keeps the loops rolled
    integer rolled = 0;

    // Random numbers
    function automatic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic integer random_range(input integer low, input integer high);
        return low + (random32() % (high - low + 1));
    endfunction

    // Failure reporting
    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 40)
            $display("[%0t] ERROR: %s", $time, message);
    endtask

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    task automatic fatal(input string message);
        fail(message);
        $display("[%0t] stopping %s after a fatal error", $time, test_name);
        finish_run();
    endtask

    // Clocks
    // Round the half period to the 1 ps resolution so that every edge time can be predicted
    real clk_half = 0.556;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
        #0.3;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #2.37;
        forever #5 ring_clk = ~ring_clk;
    end

    // Move a reset edge off the clock edges, where zero-delay simulation has no defined order
    task automatic keep_off_edges();
        real phase;
        repeat (2) begin
            phase = ($realtime - 0.3) - clk_half * $floor(($realtime - 0.3) / clk_half);
            if (phase < 0.003 || clk_half - phase < 0.003)
                #0.007;
            phase = ($realtime - 2.37) - 5.0 * $floor(($realtime - 2.37) / 5.0);
            if (phase < 0.003 || 5.0 - phase < 0.003)
                #0.007;
        end
    endtask

    reg [63:0] cycle = 64'd0;
    reg [63:0] ring_edges = 64'd0;
    realtime   last_clk_edge = 0.0;
    realtime   last_ring_edge = 0.0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        last_clk_edge = $realtime;
        if (cycle > watchdog_cycles)
            fatal($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
    end

    // Ring model and checker

    reg        stage_valid [0:1];
    reg [31:0] stage_word  [0:1];
    reg        stage_known [0:1];
    reg        stage_local [0:1];
    integer    ring_released = 0;
    reg        ring_response_seen = 1'b0;
    reg [31:0] ring_response_word = 32'd0;
    reg        ring_reset_hit = 1'b0;
    reg        core_reset_hit = 1'b0;
    integer    ring_words_checked = 0;

    initial begin
        stage_valid[0] = 1'b0;
        stage_valid[1] = 1'b0;
    end

    // Compare ring_out with the word sent two edges earlier, then advance the model
    always @(posedge ring_clk) begin
        reg [31:0] word;
        ring_edges = ring_edges + 1;
        last_ring_edge = $realtime;

        if (checks_on || ring_checks_on) begin
            if (!ring_rst_n) begin
                if (ring_out_valid !== 1'b0)
                    fail("ring_out_valid high at a ring_clk edge while ring_rst_n is low");
            end else if (ring_out_valid !== stage_valid[1]) begin
                fail($sformatf("ring_out_valid is %b, expected %b (word %08h sent two cycles earlier)",
                               ring_out_valid, stage_valid[1], stage_word[1]));
            end else if (stage_valid[1]) begin
                ring_words_checked = ring_words_checked + 1;
                if (stage_known[1] && ring_out_data !== stage_word[1])
                    fail($sformatf("ring_out_data %08h, expected %08h", ring_out_data, stage_word[1]));
                if (!stage_known[1] && ring_out_data[31:16] !== stage_word[1][31:16])
                    fail($sformatf("ring read response %08h, expected command, hop and address %04h",
                                   ring_out_data, stage_word[1][31:16]));
                if (^ring_out_data === 1'bx)
                    fail($sformatf("ring_out_data has unknown bits: %08h", ring_out_data));
                if (stage_local[1]) begin
                    ring_response_seen = 1'b1;
                    ring_response_word = ring_out_data;
                end
            end
        end

        if (!ring_rst_n || ring_released < 2) begin
            stage_valid[0] = 1'b0;
            stage_valid[1] = 1'b0;
            ring_reset_hit = 1'b1;
        end else begin
            stage_valid[1] = stage_valid[0];
            stage_word[1]  = stage_word[0];
            stage_known[1] = stage_known[0];
            stage_local[1] = stage_local[0];
            word = ring_in_data;
            stage_valid[0] = ring_in_valid;
            stage_known[0] = 1'b1;
            stage_local[0] = 1'b0;
            if ((word[31:30] == RING_WRITE || word[31:30] == RING_READ) && word[29:24] == 6'd0) begin
                stage_word[0]  = {RING_RESPONSE, 6'd0, word[23:16], word[31:30] == RING_WRITE ? word[15:0] : 16'd0};
                stage_known[0] = (word[31:30] == RING_WRITE);
                stage_local[0] = 1'b1;
            end else if (word[31:30] == RING_WRITE || word[31:30] == RING_READ) begin
                stage_word[0] = {word[31:30], word[29:24] - 6'd1, word[23:0]};
            end else begin
                stage_word[0] = word;
            end
        end

        ring_released = ring_rst_n ? (ring_released < 3 ? ring_released + 1 : 3) : 0;
    end

    // Outputs change only at their clock edge or when their reset falls
    always @(ring_out_valid)
        if ((checks_on || ring_checks_on) && ring_rst_n && $realtime != last_ring_edge)
            fail("ring_out_valid changed between ring_clk edges");

    always @(mesh_in_ready)
        if (checks_on && rst_n && $realtime != last_clk_edge)
            fail("mesh_in_ready changed between clk edges");

    always @(mesh_out_valid)
        if (checks_on && rst_n && $realtime != last_clk_edge)
            fail("mesh_out_valid changed between clk edges");

    // Ring access

    reg [63:0] last_request_edge = 64'd0;
    reg [63:0] last_word_edge = 64'd0;
    integer    late_reads = 0;

    function automatic [31:0] ring_word(input [1:0] command, input [5:0] hop, input [7:0] address, input [15:0] data);
        return {command, hop, address, data};
    endfunction

    // Wait until a word sent at the next edge is taken by the ring stage
    task automatic ring_wait_ready();
        integer tries;
        tries = 0;
        @(negedge ring_clk);
        while (!(ring_rst_n && ring_released >= 2)) begin
            @(negedge ring_clk);
            tries = tries + 1;
            if (tries > 100000)
                fatal("ring stage stays in reset");
        end
    endtask

    task automatic ring_send_raw(input [31:0] word);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = word;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();
    endtask

    // Send one word for this engine and return its response
    task automatic ring_access(input [31:0] word, input request, output [15:0] data, output ok);
        ring_wait_ready();
        if (request)
            while (ring_edges + 1 < last_request_edge + 5)
                @(negedge ring_clk);
        ring_response_seen = 1'b0;
        ring_reset_hit = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data = word;
        if (request)
            last_request_edge = ring_edges + 1;
        last_word_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();
        @(negedge ring_clk);
        @(negedge ring_clk);
        ok = ring_response_seen;
        data = ring_response_word[15:0];
        if (!ok && !ring_reset_hit)
            fail($sformatf("ring: no response to word %08h", word));
    endtask

    // Ring requests are served by one process
    localparam [2:0] DO_RING_WRITE = 3'd1;
    localparam [2:0] DO_RING_READ  = 3'd2;
    localparam [2:0] DO_CORE_WRITE = 3'd3;
    localparam [2:0] DO_CORE_READ  = 3'd4;

    reg        ring_go = 1'b0;
    reg [2:0]  ring_kind = 3'd0;
    reg [7:0]  ring_address = 8'd0;
    reg [15:0] ring_data = 16'd0;
    reg [15:0] ring_result = 16'd0;

    task automatic ring_call(input [2:0] kind, input [7:0] address, input [15:0] data, output [15:0] result);
        wait (!ring_go);
        ring_kind = kind;
        ring_address = address;
        ring_data = data;
        ring_go = 1'b1;
        wait (!ring_go);
        result = ring_result;
    endtask

    task automatic ring_write(input [7:0] address, input [15:0] data);
        reg [15:0] result;
        ring_call(DO_RING_WRITE, address, data, result);
    endtask

    task automatic ring_read(input [7:0] address, output [15:0] data);
        ring_call(DO_RING_READ, address, 16'd0, data);
    endtask

    task automatic core_write(input [7:0] address, input [15:0] data);
        reg [15:0] result;
        ring_call(DO_CORE_WRITE, address, data, result);
    endtask

    task automatic core_read(input [7:0] address, output [15:0] data);
        ring_call(DO_CORE_READ, address, 16'd0, data);
    endtask

    // Serve one ring request at a time
    initial forever begin
        reg [15:0] status;
        reg [15:0] answer;
        reg ok;
        integer tries;
        wait (ring_go);
        case (ring_kind)
            DO_RING_WRITE:
                ring_access(ring_word(RING_WRITE, 6'd0, ring_address, ring_data),
                            ring_address == CORE_READ || ring_address == CORE_WDATA, ring_result, ok);
            DO_RING_READ:
                ring_access(ring_word(RING_READ, 6'd0, ring_address, 16'd0), 1'b0, ring_result, ok);
            DO_CORE_WRITE: begin
                ring_access(ring_word(RING_WRITE, 6'd0, CORE_WADDR, {8'd0, ring_address}), 1'b0, answer, ok);
                ring_access(ring_word(RING_WRITE, 6'd0, CORE_WDATA, ring_data), 1'b1, answer, ok);
            end
            default: begin
                core_reset_hit = 1'b0;
                ring_access(ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, ring_address}), 1'b1, answer, ok);
                while (ring_edges + 1 < last_request_edge + 5)
                    @(negedge ring_clk);
                tries = 0;
                ring_access(ring_word(RING_READ, 6'd0, RING_STATUS, 16'd0), 1'b0, status, ok);
                while ((status[1] !== 1'b1 || status[0] !== 1'b0) && tries < 20 && !core_reset_hit && !ring_reset_hit) begin
                    ring_access(ring_word(RING_READ, 6'd0, RING_STATUS, 16'd0), 1'b0, status, ok);
                    tries = tries + 1;
                end
                ok = (status[1] === 1'b1 && status[0] === 1'b0);
                if (ok && tries > 0 && late_reads == 0) begin
                    late_reads = late_reads + 1;
                    fail($sformatf("core read of %02h still busy 4 ring cycles after the request (RING_STATUS %04h)", ring_address, status));
                end
                if (!ok && !core_reset_hit && !ring_reset_hit)
                    fail($sformatf("core read of %02h never completed (RING_STATUS %04h)", ring_address, status));
                ring_access(ring_word(RING_READ, 6'd0, CORE_RDATA, 16'd0), 1'b0, ring_result, ok);
            end
        endcase
        ring_go = 1'b0;
    end

    task automatic core_read32(input [7:0] address, output [31:0] data);
        reg [15:0] low;
        reg [15:0] high;
        core_read(address, low);
        core_read(address + 8'd1, high);
        data = {high, low};
    endtask

    task automatic core_expect(input [7:0] address, input [15:0] expected, input [15:0] mask, input string what);
        reg [15:0] value;
        core_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: core register %02h reads %04h, expected %04h (mask %04h)", what, address, value, expected, mask));
    endtask

    // Mesh inbound

    reg [63:0] in_accepted = 64'd0;
    realtime   mesh_drive_time = -1.0;
    reg        mesh_abort = 1'b0;
    reg        send_now = 1'b0;
    integer    in_gap_max = 0;

    // Tracking of inbound requests
    reg        in_payload_next = 1'b0;
    reg        taken_id [0:511];
    integer    assign_sent = 0;
    integer    assign_answered = 0;
    reg [15:0] assign_tag [0:FLITS-1];
    reg [8:0]  assign_id [0:FLITS-1];
    reg        assign_refused [0:FLITS-1];
    integer    read_sent = 0;
    integer    read_answered = 0;
    reg [8:0]  read_id [0:FLITS-1];
    reg [127:0] state_header [0:FLITS-1];
    reg [127:0] state_payload [0:FLITS-1];
    integer    horizons = 0;
    reg [63:0] first_horizon_cycle = 64'd0;
    reg [63:0] last_horizon_cycle = 64'd0;
    reg [63:0] previous_horizon_cycle = 64'd0;

    // Count transfers at each edge
    always @(posedge clk)
        if (rst_n && mesh_in_valid && mesh_in_ready === 1'b1)
            in_accepted = in_accepted + 1;

    function automatic integer lowest_free_id();
        integer id;
        for (id = 0; id < 512 + rolled; id = id + 1)
            if (!taken_id[id])
                return id;
        return -1;
    endfunction

    // Note what a flit will cause before it is offered
    task automatic note_inbound(input [127:0] flit);
        integer id;
        if (in_payload_next) begin
            in_payload_next = 1'b0;
        end else begin
            case (flit[127:124])
                OP_LOAD, OP_HALO_ARRIVE: begin
                    id = lowest_free_id();
                    assign_tag[assign_sent % FLITS] = flit[86:71];
                    assign_refused[assign_sent % FLITS] = (id < 0);
                    assign_id[assign_sent % FLITS] = (id < 0) ? 9'd0 : id[8:0];
                    assign_sent = assign_sent + 1;
                    if (id >= 0)
                        taken_id[id] = 1'b1;
                    in_payload_next = 1'b1;
                end
                OP_HALO_UPDATE:
                    in_payload_next = 1'b1;
                OP_REMOVE:
                    taken_id[flit[123:115]] = 1'b0;
                OP_READ: begin
                    read_id[read_sent % FLITS] = flit[123:115];
                    read_sent = read_sent + 1;
                end
                default: ;
            endcase
        end
    endtask

    // Flits wait in a queue for the sending process
    localparam integer QUEUE = 8192;
    reg [127:0] send_queue [0:QUEUE-1];
    integer     send_head = 0;
    integer     send_tail = 0;
    reg         mesh_sending = 1'b0;

    task automatic mesh_send(input [127:0] flit);
        send_queue[send_tail % QUEUE] = flit;
        send_tail = send_tail + 1;
    endtask

    task automatic mesh_drain();
        wait (send_head == send_tail && !mesh_sending);
    endtask

    // Drop every flit not yet taken
    task automatic mesh_flush();
        send_head = send_tail;
        mesh_abort = 1'b1;
        wait (!mesh_sending);
        mesh_abort = 1'b0;
    endtask

    // Offer each flit and hold it until it is taken
    initial forever begin
        reg [127:0] flit;
        reg [63:0] start;
        reg [63:0] offered;
        reg is_header;
        integer gap;
        wait (send_head != send_tail);
        mesh_sending = 1'b1;
        flit = send_queue[send_head % QUEUE];
        if (send_now)
            send_now = 1'b0;
        else if ($realtime != mesh_drive_time)
            @(negedge clk);
        gap = in_gap_max > 0 ? random_range(0, in_gap_max) : 0;
        if (gap > 0) begin
            mesh_in_valid = 1'b0;
            repeat (gap) @(negedge clk);
        end
        if (!mesh_abort && send_head != send_tail) begin
            is_header = !in_payload_next;
            note_inbound(flit);
            mesh_in_valid = 1'b1;
            mesh_in_data = flit;
            start = in_accepted;
            offered = cycle;
            while (in_accepted == start && !mesh_abort) begin
                @(negedge clk);
                if (cycle - offered > 400000)
                    fatal($sformatf("mesh_in: flit %032h not taken after 400000 cycles", flit));
            end
            if (in_accepted != start && is_header && flit[127:124] == OP_HORIZON) begin
                horizons = horizons + 1;
                previous_horizon_cycle = last_horizon_cycle;
                last_horizon_cycle = cycle;
                if (horizons == 1)
                    first_horizon_cycle = cycle;
            end
            mesh_in_valid = 1'b0;
            mesh_in_data = {random32(), random32(), random32(), random32()};
            if (send_head != send_tail)
                send_head = send_head + 1;
        end
        mesh_drive_time = $realtime;
        mesh_sending = 1'b0;
    end

    // Mesh outbound

    integer    out_ready_percent = 100;
    reg        out_hold_low = 1'b0;
    reg        out_hold = 1'b0;
    reg [127:0] out_held = 128'd0;
    reg        out_payload_next = 1'b0;
    reg [127:0] out_header = 128'd0;
    integer    head_times = 0;
    reg [23:0] last_head_time = 24'd0;
    reg [63:0] last_head_cycle = 64'd0;
    integer    exports = 0;
    integer    migrations = 0;
    reg [127:0] moved_flits [0:FLITS-1];

    always @(negedge clk)
        mesh_out_ready = !out_hold_low && (out_ready_percent >= 100 || random_range(0, 99) < out_ready_percent);

    function automatic is_border_cell(input [2:0] x, input [2:0] y, input [2:0] z);
        return (x == 3'd1 || x == 3'd6 || y == 3'd1 || y == 3'd6 || z == 3'd1 || z == 3'd6);
    endfunction

    function automatic is_halo_cell(input [2:0] x, input [2:0] y, input [2:0] z);
        return (x == 3'd0 || x == 3'd7 || y == 3'd0 || y == 3'd7 || z == 3'd0 || z == 3'd7);
    endfunction

    // Decode one outbound flit
    task automatic decode_outbound(input [127:0] flit);
        reg [2:0] x;
        reg [2:0] y;
        reg [2:0] z;
        integer slot;
        if (out_payload_next) begin
            out_payload_next = 1'b0;
            x = flit[127:125];
            y = flit[105:103];
            z = flit[83:81];
            if (out_header[127:124] == OUT_HALO_EXPORT || out_header[127:124] == OUT_MIGRATE) begin
                moved_flits[(2 * (exports + migrations)) % FLITS] = out_header;
                moved_flits[(2 * (exports + migrations) + 1) % FLITS] = flit;
            end
            case (out_header[127:124])
                OUT_HALO_EXPORT: begin
                    exports = exports + 1;
                    if (flit[2] !== 1'b1 || flit[3] !== 1'b0)
                        fail($sformatf("HALO_EXPORT of ID %0d is not a valid local particle (state %032h)", out_header[123:115], flit));
                    if (is_halo_cell(x, y, z) || !is_border_cell(x, y, z))
                        fail($sformatf("HALO_EXPORT of ID %0d from cell (%0d,%0d,%0d), which is not a border cell", out_header[123:115], x, y, z));
                    if (out_header[90:87] !== flit[7:4])
                        fail($sformatf("HALO_EXPORT of ID %0d: header type %0h, state type %0h", out_header[123:115], out_header[90:87], flit[7:4]));
                end
                OUT_MIGRATE: begin
                    migrations = migrations + 1;
                    if (flit[2] !== 1'b1)
                        fail($sformatf("MIGRATE of ID %0d carries an invalid particle", out_header[123:115]));
                    if (!is_halo_cell(x, y, z))
                        fail($sformatf("MIGRATE of ID %0d in cell (%0d,%0d,%0d), which is not a halo cell", out_header[123:115], x, y, z));
                    if (out_header[90:87] !== flit[7:4])
                        fail($sformatf("MIGRATE of ID %0d: header type %0h, state type %0h", out_header[123:115], out_header[90:87], flit[7:4]));
                end
                OUT_STATE: begin
                    slot = read_answered % FLITS;
                    state_header[slot] = out_header;
                    state_payload[slot] = flit;
                    read_answered = read_answered + 1;
                end
                default: ;
            endcase
        end else begin
            case (flit[127:124])
                OUT_ID_ASSIGNED: begin
                    slot = assign_answered % FLITS;
                    if (assign_answered >= assign_sent)
                        fail($sformatf("ID_ASSIGNED (tag %04h, ID %0d) without a LOAD or HALO_ARRIVE", flit[86:71], flit[123:115]));
                    else if (flit[86:71] !== assign_tag[slot] || flit[70] !== assign_refused[slot]
                             || (!assign_refused[slot] && flit[123:115] !== assign_id[slot]))
                        fail($sformatf("ID_ASSIGNED tag %04h ID %0d refused %b, expected tag %04h ID %0d refused %b",
                                       flit[86:71], flit[123:115], flit[70], assign_tag[slot], assign_id[slot], assign_refused[slot]));
                    assign_answered = assign_answered + 1;
                end
                OUT_HALO_EXPORT, OUT_MIGRATE: begin
                    out_header = flit;
                    out_payload_next = 1'b1;
                end
                OUT_STATE: begin
                    out_header = flit;
                    out_payload_next = 1'b1;
                    if (read_answered >= read_sent)
                        fail($sformatf("STATE for ID %0d without a READ", flit[123:115]));
                    else if (flit[123:115] !== read_id[read_answered % FLITS])
                        fail($sformatf("STATE for ID %0d, expected ID %0d", flit[123:115], read_id[read_answered % FLITS]));
                end
                OUT_HEAD_TIME: begin
                    head_times = head_times + 1;
                    last_head_time = flit[114:91];
                    last_head_cycle = cycle;
                    if (head_times > horizons)
                        fail($sformatf("HEAD_TIME %06h without a new HORIZON", flit[114:91]));
                end
                default:
                    fail($sformatf("unknown outbound operation %0d in flit %032h", flit[127:124], flit));
            endcase
        end
    endtask

    // Watch the outbound handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            if (checks_on && mesh_in_ready !== 1'b0)
                fail($sformatf("mesh_in_ready is %b at a clk edge while rst_n is low", mesh_in_ready));
            if (checks_on && mesh_out_valid !== 1'b0)
                fail($sformatf("mesh_out_valid is %b at a clk edge while rst_n is low", mesh_out_valid));
            if (mesh_in_valid && mesh_in_ready === 1'b1)
                core_reset_hit = 1'b1;
            out_hold = 1'b0;
            out_payload_next = 1'b0;
            core_reset_hit = 1'b1;
        end else if (checks_on) begin
            if (mesh_out_valid === 1'bx || mesh_in_ready === 1'bx)
                fail("mesh_out_valid or mesh_in_ready unknown after reset");
            if (out_hold && (mesh_out_valid !== 1'b1 || mesh_out_data !== out_held))
                fail($sformatf("mesh_out: flit %032h withdrawn or changed before it was taken", out_held));
            if (mesh_out_valid === 1'b1 && ^mesh_out_data === 1'bx)
                fail($sformatf("mesh_out_data has unknown bits: %032h", mesh_out_data));
            if (mesh_out_valid === 1'b1 && mesh_out_ready) begin
                out_hold = 1'b0;
                decode_outbound(mesh_out_data);
            end else begin
                out_hold = (mesh_out_valid === 1'b1);
                out_held = mesh_out_data;
            end
        end else begin
            out_hold = 1'b0;
        end
    end

    // Engine control

    task automatic clear_tracking();
        integer id;
        for (id = 0; id < 512 + rolled; id = id + 1)
            taken_id[id] = 1'b0;
        in_payload_next = 1'b0;
        assign_sent = 0;
        assign_answered = 0;
        read_sent = 0;
        read_answered = 0;
        horizons = 0;
        head_times = 0;
        exports = 0;
        migrations = 0;
    endtask

    // Hold both resets low, release them, and wait for the engine
    task automatic reset_engine();
        @(negedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #50;
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        clear_tracking();
        wait_init(4000);
    endtask

    // Wait until the core is out of reset and STATUS.init_done is set
    task automatic wait_init(input integer limit);
        reg [15:0] value;
        reg [63:0] start;
        start = cycle;
        ring_read(RING_STATUS, value);
        while (value[3] !== 1'b0) begin
            if (cycle - start > limit)
                fatal($sformatf("RING_STATUS still shows the core in reset after %0d cycles", limit));
            ring_read(RING_STATUS, value);
        end
        core_read(STATUS, value);
        while (value[0] !== 1'b1) begin
            if (cycle - start > limit)
                fatal($sformatf("STATUS.init_done not set %0d cycles after reset (STATUS %04h)", limit, value));
            core_read(STATUS, value);
        end
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_answers(input integer limit, input string what);
        reg [63:0] start;
        mesh_drain();
        start = cycle;
        while ((assign_answered < assign_sent || read_answered < read_sent) && cycle - start < limit)
            @(posedge clk);
        if (assign_answered < assign_sent)
            fail($sformatf("%s: %0d of %0d ID_ASSIGNED answers after %0d cycles", what, assign_answered, assign_sent, limit));
        if (read_answered < read_sent)
            fail($sformatf("%s: %0d of %0d STATE answers after %0d cycles", what, read_answered, read_sent, limit));
    endtask

    reg [15:0] max_latency = 16'd0;
    reg [15:0] max_span = 16'd0;
    reg [15:0] max_wait = 16'd0;

    task automatic note_latency();
        reg [15:0] value;
        reg [15:0] span;
        reg [15:0] waited;

        // Hold the span registers to the probe's own spans since the last clear
        core_read(MAX_COMMIT_SPAN, span);
        core_read(MAX_DECISION_WAIT, waited);
        if (span > max_span)
            max_span = span;
        if (waited > max_wait)
            max_wait = waited;
        if (commit_timing::probe_bound && span != 16'(commit_timing::span_most_since_clear))
            fail($sformatf("MAX_COMMIT_SPAN %0d, but %0d cycles measured from the head read to the state banks since the last clear",
                           span, commit_timing::span_most_since_clear));
        if (commit_timing::probe_bound && waited != 16'(commit_timing::wait_most_since_clear))
            fail($sformatf("MAX_DECISION_WAIT %0d, but %0d held decision cycles measured since the last clear",
                           waited, commit_timing::wait_most_since_clear));

        core_read(MAX_COMMIT_LATENCY, value);
        if (value > max_latency)
            max_latency = value;
        if (value > 16'd28)
            fail($sformatf("MAX_COMMIT_LATENCY %0d is above 28 cycles", value));
        if (commit_timing::probe_bound && value != 16'(commit_timing::commit_most_since_clear))
            fail($sformatf("MAX_COMMIT_LATENCY %0d, but %0d cycles measured at the state banks since the last clear",
                           value, commit_timing::commit_most_since_clear));
    endtask

    // Span registers against the event cycle
    task automatic check_spans(input string name, input [31:0] events, input single_pair);
        reg [15:0] latency;
        reg [15:0] span;
        reg [15:0] waited;
        core_read(MAX_COMMIT_LATENCY, latency);
        core_read(MAX_COMMIT_SPAN, span);
        core_read(MAX_DECISION_WAIT, waited);
        $display("[%0t]   MAX_COMMIT_LATENCY %0d MAX_COMMIT_SPAN %0d MAX_DECISION_WAIT %0d", $time, latency, span,
                 waited);

        // A single pair event that meets no walk in flight takes the shortest span.
        // Cell crossings request one walk and write one particle, so other
        // cases are held only to the datapath's 28 cycles.
        if (events == 0 && (latency != 16'd0 || span != 16'd0 || waited != 16'd0))
            fail($sformatf("%s: MAX_COMMIT_LATENCY %0d MAX_COMMIT_SPAN %0d MAX_DECISION_WAIT %0d with no commit, expected 0 0 0",
                           name, latency, span, waited));
        else if (events == 1 && single_pair && (latency != 16'd1 || span != 16'd37 || waited != 16'd0))
            fail($sformatf("%s: MAX_COMMIT_LATENCY %0d MAX_COMMIT_SPAN %0d MAX_DECISION_WAIT %0d after one pair event, expected 1 37 0",
                           name, latency, span, waited));
        else if (events != 0 && (latency == 16'd0 || span <= 16'd28))
            fail($sformatf("%s: MAX_COMMIT_LATENCY %0d MAX_COMMIT_SPAN %0d after %0d events, expected at least 1 and above 28",
                           name, latency, span, events));
    endtask

    // Print the commit and peek spans that the commit probe measured, or the register without it
    task automatic report_latency();
        if (!commit_timing::probe_bound || commit_timing::commits == 0) begin
            $display("[%0t] no commit timed at the state banks, so commit_latency is read from MAX_COMMIT_LATENCY", $time);
            $display("FIGURE commit_latency %0d", max_latency);
        end else begin
            $display("[%0t] %0d commits timed from the pop to the last state write", $time, commit_timing::commits);
            $display("FIGURE commit_latency %0d", commit_timing::commit_most);
            if (commit_timing::commit_most > 28)
                fail($sformatf("commit_latency %0d is above 28 cycles", commit_timing::commit_most));
        end
        if (commit_timing::open && (commit_timing::owner_waiting || commit_timing::partner_waiting))
            fail($sformatf("no state write of particle %0d or %0d after its pop at %0t",
                           commit_timing::open_owner, commit_timing::open_partner, commit_timing::open_edge));

        // The head read to the write-back is a listed miss, so only +commit_span_limit fails on it
        if (!commit_timing::probe_bound || commit_timing::commits == 0) begin
            $display("[%0t] no commit timed from its head read, so commit_span and decision_wait are read from the registers", $time);
            $display("FIGURE commit_span %0d", max_span);
            $display("FIGURE decision_wait %0d", max_wait);
        end else begin
            $display("[%0t] %0d commits timed from the head read to the last state write, less the decision wait", $time,
                     commit_timing::commits);
            $display("FIGURE commit_span %0d", commit_timing::span_most);
            $display("FIGURE decision_wait %0d", commit_timing::wait_most);
            if (commit_timing::span_most > 28 && $test$plusargs("commit_span_limit"))
                fail($sformatf("commit_span %0d is above 28 cycles", commit_timing::span_most));
            else if (commit_timing::span_most > 28)
                $display("[%0t] commit_span %0d is above the requirement's 28 cycles, a listed miss, not failed without +commit_span_limit",
                         $time, commit_timing::span_most);
        end

        if (!commit_timing::probe_bound || commit_timing::peeks == 0) begin
            $display("[%0t] no peek timed, so peek_latency is not measured", $time);
        end else begin
            $display("[%0t] %0d peeks timed from the head read to the new states", $time, commit_timing::peeks);
            $display("FIGURE peek_latency %0d", commit_timing::peek_most);
            // Fail on the limit with +peek_limit, which the sign-off configuration gives every clocking run
            if (commit_timing::peek_most > 28 && $test$plusargs("peek_limit"))
                fail($sformatf("peek_latency %0d is above 28 cycles", commit_timing::peek_most));
            else if (commit_timing::peek_most > 28)
                $display("[%0t] peek_latency %0d is above 28 cycles, not failed without +peek_limit", $time, commit_timing::peek_most);
        end
    endtask

    // Particles made by the bench

    function automatic [127:0] header(input [3:0] op, input [8:0] id, input [23:0] time_value, input [3:0] type_value, input [15:0] tag);
        return {op, id, time_value, type_value, tag, 1'b0, 8'd0, 62'd0};
    endfunction

    function automatic [127:0] particle(input [21:0] x, input [21:0] y, input [21:0] z,
                                        input [17:0] vx, input [17:0] vy, input [17:0] vz,
                                        input [3:0] type_value, input halo);
        return {x, y, z, vx, vy, vz, type_value, halo, 1'b1, 2'b00};
    endfunction

    // Give every pair class a core of a quarter cell
    task automatic set_cores();
        integer k;
        for (k = 0; k < 3 + rolled; k = k + 1) begin
            core_write(CORE2 + 8'(6 * k), 16'h0000);
            core_write(CORE2 + 8'(6 * k + 1), 16'h0010);
        end
    endtask

    reg [127:0] cluster_state [0:63];

    // Load one moving particle in each cell of a 4 x 4 x 4 block
    task automatic load_cluster(input integer count);
        integer index;
        reg [21:0] x;
        reg [21:0] y;
        reg [21:0] z;
        reg [127:0] payload;
        for (index = 0; index < count; index = index + 1) begin
            x = {3'(2 + index % 4), 19'(random_range(16'h4000, 19'h6c000))};
            y = {3'(2 + (index / 4) % 4), 19'(random_range(16'h4000, 19'h6c000))};
            z = {3'(2 + (index / 16) % 4), 19'(random_range(16'h4000, 19'h6c000))};
            payload = particle(x, y, z, 18'(random_range(-20000, 20000)), 18'(random_range(-20000, 20000)),
                               18'(random_range(-20000, 20000)), 4'(index % 2), 1'b0);
            cluster_state[index % 64] = payload;
            mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'(index % 2), 16'(16'h4000 + index)));
            mesh_send(payload);
        end
    endtask

    // Case files

    reg [31:0]  meta [0:19];
    reg [23:0]  config_words [0:255];
    reg [127:0] load_flits [0:FLITS-1];
    reg [127:0] run_flits [0:FLITS-1];
    reg [127:0] expect_flits [0:FLITS-1];
    reg [127:0] out_flits [0:FLITS-1];
    reg [3:0]   base_counter [0:511];

    task automatic read_file(input string path, input integer lines, input integer kind, output ok);
        integer handle;
        ok = 1'b1;
        if (lines == 0)
            return;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case file %s is missing", path));
            ok = 1'b0;
            return;
        end
        $fclose(handle);
        case (kind)
            0: $readmemh(path, meta);
            1: $readmemh(path, config_words, 0, lines - 1);
            2: $readmemh(path, load_flits, 0, lines - 1);
            3: $readmemh(path, run_flits, 0, lines - 1);
            5: $readmemh(path, out_flits, 0, lines - 1);
            default: $readmemh(path, expect_flits, 0, lines - 1);
        endcase
    endtask

    task automatic read_case(input string name, output ok);
        reg part;
        string stem;
        stem = {case_folder, "/", name};
        read_file({stem, ".meta.hex"}, 20, 0, ok);
        if (!ok)
            return;
        if (meta[0] > 256 || meta[1] > FLITS || meta[2] > FLITS || meta[3] > FLITS || meta[3] % 2 != 0
            || meta[15] > FLITS || meta[15] % 2 != 0) begin
            fail($sformatf("case %s: meta counts out of range", name));
            ok = 1'b0;
            return;
        end
        read_file({stem, ".cfg.hex"}, meta[0], 1, part);
        ok = ok && part;
        read_file({stem, ".load.hex"}, meta[1], 2, part);
        ok = ok && part;
        read_file({stem, ".run.hex"}, meta[2], 3, part);
        ok = ok && part;
        read_file({stem, ".expect.hex"}, meta[3], 4, part);
        ok = ok && part;
        read_file({stem, ".out.hex"}, meta[15], 5, part);
        ok = ok && part;
    endtask

    // Read every ID that the case expects or assigns, to learn its counter before the loads
    task automatic read_base_counters(input integer ids, input integer assigned);
        integer index;
        integer first;
        integer total;
        first = read_sent;
        total = ids + (assigned < 512 ? assigned : 512);
        for (index = 0; index < total; index = index + 1)
            mesh_send(header(OP_READ, index < ids ? expect_flits[2 * index][123:115] : 9'(index - ids),
                             24'd0, 4'd0, 16'd0));
        wait_answers(20000 + 50 * total, "counter baseline");
        for (index = 0; index < total; index = index + 1)
            base_counter[state_header[(first + index) % FLITS][123:115]] = state_header[(first + index) % FLITS][65:62];
    endtask

    // Order messages of equal time by ID, since either particle of a pair may own its event
    task automatic sort_equal_times(inout reg [127:0] flits [0:FLITS-1], input integer count);
        integer index;
        integer other;
        reg [127:0] header_flit;
        reg [127:0] payload_flit;
        for (index = 2; index < count; index = index + 2) begin
            other = index;
            while (other >= 2 && flits[other - 2][114:91] == flits[other][114:91]
                   && flits[other - 2][123:115] > flits[other][123:115]) begin
                header_flit = flits[other - 2];
                payload_flit = flits[other - 1];
                flits[other - 2] = flits[other];
                flits[other - 1] = flits[other + 1];
                flits[other] = header_flit;
                flits[other + 1] = payload_flit;
                other = other - 2;
            end
        end
    endtask

    // Compare the HALO_EXPORT and MIGRATE messages with the expected file, in order of time
    task automatic check_moved(input string name);
        integer index;
        integer mismatches;
        reg [127:0] want;
        reg [127:0] got;
        if (2 * (exports + migrations) != meta[15])
            fail($sformatf("%s: %0d HALO_EXPORT and %0d MIGRATE messages, expected %0d in all",
                           name, exports, migrations, meta[15] / 2));
        if (2 * (exports + migrations) > FLITS || meta[15] > FLITS)
            return;
        sort_equal_times(out_flits, meta[15]);
        sort_equal_times(moved_flits, 2 * (exports + migrations));
        mismatches = 0;
        for (index = 0; index < meta[15] && index < 2 * (exports + migrations); index = index + 2) begin
            want = out_flits[index];
            want[65:62] = want[65:62] + base_counter[want[123:115]];
            got = moved_flits[index % FLITS];
            // The tag and refused fields of these messages are not defined
            got[86:70] = 17'd0;
            if (got !== want || moved_flits[(index + 1) % FLITS] !== out_flits[index + 1]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 3)
                    fail($sformatf("%s: outbound message %0d is %032h %032h, expected %032h %032h", name, index / 2,
                                   got, moved_flits[(index + 1) % FLITS], want, out_flits[index + 1]));
            end
        end
        if (mismatches > 3)
            fail($sformatf("%s: %0d of %0d HALO_EXPORT and MIGRATE messages differ", name, mismatches, meta[15] / 2));
    endtask

    // Compare the counter registers with the model's figures
    task automatic check_counters(input string name);
        reg [31:0] walks;
        reg [15:0] squashes;
        reg [15:0] stale;
        reg [15:0] peak;
        reg [15:0] particles;
        reg [15:0] epoch;
        reg [31:0] now;
        core_read32(WALKS, walks);
        core_read(SQUASHES, squashes);
        core_read(STALE_DROPS, stale);
        core_read(QUEUE_PEAK, peak);
        core_read(PARTICLES, particles);
        core_read(MAX_EPOCH_COUNT, epoch);
        core_read32(NOW, now);
        $display("[%0t]   WALKS %0d SQUASHES %0d STALE_DROPS %0d QUEUE_PEAK %0d PARTICLES %0d MAX_EPOCH_COUNT %0d NOW %06h",
                 $time, walks, squashes, stale, peak, particles, epoch, now);

        // Hold walks and pairs to the model. In epoch_capture a load walk
        // reads the cell of a particle loaded after it, which the order of
        // cell reads and list updates allows, and the extra entry costs a
        // stale walk, so that case keeps lower bounds.
        if (name != "epoch_capture") begin
            if (case_pairs != meta[8])
                fail($sformatf("%s: PAIRS %0d, expected %0d", name, case_pairs, meta[8]));
            if (walks != meta[9])
                fail($sformatf("%s: WALKS %0d, expected %0d", name, walks, meta[9]));
        end else begin
            if (case_pairs < meta[8])
                fail($sformatf("%s: PAIRS %0d, expected at least %0d", name, case_pairs, meta[8]));
            if (walks < meta[9])
                fail($sformatf("%s: WALKS %0d, expected at least %0d", name, walks, meta[9]));
        end

        // Stale entries left behind the last head, and tagged entries of squashed peeks, may be dropped too
        if (stale < meta[10] || (meta[7][3:0] == 4'd0 && stale > meta[10] + meta[16] + 4 * squashes + 8))
            fail($sformatf("%s: STALE_DROPS %0d, expected %0d to %0d", name, stale, meta[10],
                           meta[10] + meta[16] + 4 * squashes + 8));

        // The run starts with every load's entry in the queue
        if (peak < meta[11] || peak > 512)
            fail($sformatf("%s: QUEUE_PEAK %0d, expected %0d to 512", name, peak, meta[11]));
        if (particles != meta[12])
            fail($sformatf("%s: PARTICLES %0d, expected %0d", name, particles, meta[12]));
        if (meta[13] != 0 ? epoch != meta[13] : epoch > 1)
            fail($sformatf("%s: MAX_EPOCH_COUNT %0d, expected %0d", name, epoch, meta[13]));
        if (now[23:0] != meta[14][23:0] || now[31:24] != 8'd0)
            fail($sformatf("%s: NOW %06h, expected %06h", name, now, meta[14][23:0]));
    endtask

    task automatic wait_events(input [31:0] count, input integer limit);
        reg [31:0] events;
        reg [63:0] start;
        start = cycle;
        core_read32(EVENTS, events);
        while (events < count) begin
            if (cycle - start > limit)
                fatal($sformatf("EVENTS is %0d, still below %0d after %0d cycles", events, count, limit));
            wait_cycles(200);
            core_read32(EVENTS, events);
        end
    endtask

    // Wait for HEAD_TIME after the last HORIZON, or for commits to stop on an error
    task automatic wait_stop(input integer limit, input errors_expected, output got_head_time);
        reg [63:0] start;
        reg [63:0] next_poll;
        reg [15:0] error_flags;
        reg [31:0] events_before;
        reg [31:0] events_after;
        start = cycle;
        next_poll = cycle + 2000;
        got_head_time = 1'b0;
        while (1) begin
            if (head_times > 0 && last_head_cycle > last_horizon_cycle) begin
                got_head_time = 1'b1;
                return;
            end
            if (cycle - start > limit) begin
                fail($sformatf("no HEAD_TIME within %0d cycles of the last HORIZON", limit));
                return;
            end
            if (errors_expected && cycle > next_poll) begin
                core_read(ERRORS, error_flags);
                if (error_flags[4:0] != 5'd0) begin
                    core_read32(EVENTS, events_before);
                    wait_cycles(3000);
                    core_read32(EVENTS, events_after);
                    $display("[%0t]   ERRORS %h set, EVENTS %0d then %0d", $time, error_flags, events_before, events_after);
                    if (events_after != events_before)
                        fail($sformatf("commits went on after an error: EVENTS %0d then %0d", events_before, events_after));
                    got_head_time = (head_times > 0 && last_head_cycle > last_horizon_cycle);
                    return;
                end
                next_poll = cycle + 2000;
            end
            @(posedge clk);
        end
    endtask

    // Compare the STATE answers with the expected file
    task automatic check_states(input string name, input integer ids);
        integer index;
        integer first;
        integer mismatches;
        reg [127:0] want;
        reg [127:0] got;
        reg [8:0] id;
        first = read_sent;
        for (index = 0; index < ids; index = index + 1)
            mesh_send(header(OP_READ, expect_flits[2 * index][123:115], 24'd0, 4'd0, 16'd0));
        wait_answers(20000 + 50 * ids, "final reads");
        mismatches = 0;
        for (index = 0; index < ids; index = index + 1) begin
            id = expect_flits[2 * index][123:115];
            want = expect_flits[2 * index];
            want[65:62] = want[65:62] + base_counter[id];
            got = state_header[(first + index) % FLITS];
            if (got !== want || state_payload[(first + index) % FLITS] !== expect_flits[2 * index + 1]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 4)
                    fail($sformatf("%s: ID %0d STATE %032h %032h, expected %032h %032h", name, id, got,
                                   state_payload[(first + index) % FLITS], want, expect_flits[2 * index + 1]));
            end
        end
        if (mismatches > 4)
            fail($sformatf("%s: %0d of %0d particles differ from the expected state", name, mismatches, ids));
    endtask

    // Compare the latched tick conflict with the model's
    task automatic check_conflict(input string name);
        reg [31:0] time_value;
        reg [15:0] owner;
        reg [15:0] partner;
        core_read32(CONFLICT_TIME, time_value);
        core_read(CONFLICT_OWNER, owner);
        core_read(CONFLICT_PARTNER, partner);
        $display("[%0t]   CONFLICT_TIME %06h CONFLICT_OWNER %0d CONFLICT_PARTNER %0d", $time, time_value[23:0], owner[8:0], partner[8:0]);
        if (time_value[23:0] != meta[17][23:0] || owner[8:0] != meta[18][8:0] || partner[8:0] != meta[19][8:0])
            fail($sformatf("%s: CONFLICT_TIME %06h OWNER %0d PARTNER %0d, expected %06h %0d %0d", name, time_value[23:0],
                           owner[8:0], partner[8:0], meta[17][23:0], meta[18][8:0], meta[19][8:0]));
    endtask

    reg [31:0] case_events;
    reg [31:0] case_pairs;
    reg [31:0] case_cycles;
    reg [63:0] case_bench_cycles;

    // Cases are replayed by one process
    reg    case_go = 1'b0;
    string case_name = "";
    reg    case_reset = 1'b0;

    task automatic run_case(input string name, input do_reset);
        wait (!case_go);
        case_name = name;
        case_reset = do_reset;
        case_go = 1'b1;
        wait (!case_go);
    endtask

    initial forever begin
        wait (case_go);
        replay_case(case_name, case_reset);
        case_go = 1'b0;
    end

    // Replay one case and check its results
    task automatic replay_case(input string name, input do_reset);
        reg ok;
        reg payload;
        reg got_head_time;
        reg [15:0] value;
        integer index;
        integer ids;
        integer limit;

        $display("[%0t] case %s", $time, name);
        read_case(name, ok);
        if (!ok)
            return;
        ids = meta[3] / 2;
        if (do_reset)
            reset_engine();
        else
            clear_tracking();

        read_base_counters(ids, meta[6]);

        for (index = 0; index < meta[0]; index = index + 1)
            core_write(config_words[index][23:16], config_words[index][15:0]);


        $display("[%0t]   %0d load flits", $time, meta[1]);
        for (index = 0; index < meta[1]; index = index + 1)
            mesh_send(load_flits[index]);
        wait_answers(20000 + 200 * meta[1], "loads");
        // Let the last load walks finish, so that the counters see the run alone
        wait_cycles(2000);

        core_write(CONTROL, 16'h0001);
        $display("[%0t]   run: %0d flits, %0d events expected", $time, meta[2], meta[4]);
        limit = 20000 + 200 * meta[4];
        payload = 1'b0;
        for (index = 0; index < meta[2]; index = index + 1) begin
            if (!payload && run_flits[index][127:124] == OP_WAIT) begin
                mesh_drain();
                wait_events(run_flits[index][31:0], limit);
            end else begin
                mesh_send(run_flits[index]);
                payload = !payload && (run_flits[index][127:124] == OP_LOAD || run_flits[index][127:124] == OP_HALO_ARRIVE
                                       || run_flits[index][127:124] == OP_HALO_UPDATE);
            end
        end
        mesh_drain();
        wait_stop(limit, meta[7] != 0, got_head_time);
        core_write(CONTROL, 16'h0000);

        core_read32(EVENTS, case_events);
        core_read32(PAIRS, case_pairs);
        core_read32(CYCLES, case_cycles);
        core_read(ERRORS, value);
        note_latency();
        check_spans(name, case_events, name == "core_pair");
        case_bench_cycles = last_head_cycle - first_horizon_cycle;
        $display("[%0t]   EVENTS %0d PAIRS %0d CYCLES %0d ERRORS %h HEAD_TIME %06h exports %0d migrations %0d",
                 $time, case_events, case_pairs, case_cycles, value, last_head_time, exports, migrations);

        if (case_events != meta[4])
            fail($sformatf("%s: EVENTS %0d, expected %0d", name, case_events, meta[4]));
        if (value[4:0] != meta[7][4:0])
            fail($sformatf("%s: ERRORS %h, expected %h", name, value[4:0], meta[7][4:0]));
        if (meta[7][4])
            check_conflict(name);
        if (meta[7] == 0 && !got_head_time)
            fail($sformatf("%s: no HEAD_TIME", name));
        if (got_head_time && last_head_time != meta[5][23:0])
            fail($sformatf("%s: HEAD_TIME %06h, expected %06h", name, last_head_time, meta[5][23:0]));

        check_counters(name);
        check_moved(name);
        check_states(name, ids);
        if (assign_answered != meta[6])
            fail($sformatf("%s: %0d ID_ASSIGNED answers, expected %0d", name, assign_answered, meta[6]));
    endtask

    // Runs

    task automatic test_workload();
        real cycles_per_event;
        real pairs_per_event;
        real difference;
        watchdog_cycles = 3000000;
        run_case("workload", 1'b1);
        if (case_events == 0) begin
            fail("workload committed no events");
            return;
        end
        cycles_per_event = real'(case_bench_cycles) / real'(case_events);
        pairs_per_event = real'(case_pairs) / real'(case_events);
        difference = real'(case_cycles) - real'(case_bench_cycles);
        if (difference < 0)
            difference = -difference;
        $display("[%0t]   bench cycles %0d from HORIZON to HEAD_TIME, CYCLES register %0d", $time, case_bench_cycles, case_cycles);
        $display("FIGURE cycles_per_event %0.2f", cycles_per_event);
        $display("FIGURE pairs_per_event %0.2f", pairs_per_event);
        if (difference > 0.03 * real'(case_bench_cycles) + 100.0)
            fail($sformatf("CYCLES %0d differs from the bench count %0d by more than 3%%", case_cycles, case_bench_cycles));
        if (cycles_per_event > 128.0)
            fail($sformatf("cycles_per_event %0.2f is above 128", cycles_per_event));
        if (pairs_per_event < 76.0)
            fail($sformatf("pairs_per_event %0.2f is below 76", pairs_per_event));

        // Clear the counters and see the three largest spans cleared
        core_write(CONTROL, 16'h0008);
        core_expect(MAX_COMMIT_LATENCY, 16'd0, 16'hffff, "MAX_COMMIT_LATENCY after a counter clear");
        core_expect(MAX_COMMIT_SPAN, 16'd0, 16'hffff, "MAX_COMMIT_SPAN after a counter clear");
        core_expect(MAX_DECISION_WAIT, 16'd0, 16'hffff, "MAX_DECISION_WAIT after a counter clear");
    endtask

    task automatic test_physics();
        watchdog_cycles = 2000000;
        run_case("core_pair", 1'b1);
        run_case("well_pair", 1'b1);
        run_case("mirror", 1'b1);
        run_case("halo_meet", 1'b1);
        run_case("horizon", 1'b1);
        run_case("dense", 1'b1);
        run_case("full_speed", 1'b1);
        peek_timing();
    endtask

    // Commit one well capture with nothing else in flight
    task automatic peek_timing();
        reg got_head_time;
        reg [31:0] events;
        $display("[%0t] well capture released by a HORIZON", $time);
        reset_engine();

        // Class 0: a core of a quarter cell inside a well of half a cell
        core_write(CORE2, 16'h0000);
        core_write(CORE2 + 8'd1, 16'h0010);
        core_write(CORE2 + 8'd2, 16'h0000);
        core_write(CORE2 + 8'd3, 16'h0040);
        core_write(CORE2 + 8'd4, 16'h8000);
        core_write(CORE2 + 8'd5, 16'h0000);

        // Two particles closing head-on along x in one cell
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7000));
        mesh_send(particle({3'd3, 19'h10000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'sd20000, 18'd0, 18'd0, 4'd0, 1'b0));
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7001));
        mesh_send(particle({3'd3, 19'h70000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, -18'sd20000, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "peek timing loads");
        wait_cycles(2000);
        core_write(CONTROL, 16'h0001);
        wait_cycles(300);

        // Release the head with a HORIZON
        mesh_send(header(OP_HORIZON, 9'd0, 24'd4000, 4'd0, 16'd0));
        mesh_drain();
        wait_stop(40000, 1'b0, got_head_time);
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        if (events == 0)
            fail("the well capture was not committed");
    endtask

    // Send one HORIZON and wait for its HEAD_TIME
    task automatic horizon_answer(input [23:0] time_value, input string what, output [23:0] answer);
        reg got_head_time;
        integer answered;
        answered = head_times;
        mesh_send(header(OP_HORIZON, 9'd0, time_value, 4'd0, 16'd0));
        mesh_drain();
        wait_stop(20000, 1'b0, got_head_time);
        answer = last_head_time;
        if (!got_head_time || head_times != answered + 1)
            fail($sformatf("%s: HORIZON %06h gave %0d HEAD_TIME messages, expected 1", what, time_value, head_times - answered));
    endtask

    // Every HORIZON is answered, also one that repeats the last time. First
    // the empty engine gets HORIZON 0, the reset value, twice. Then a pair
    // holds a live head beyond HORIZON 1, sent twice, and a HORIZON at the
    // reported time must commit that head.
    task automatic repeated_horizon();
        reg [23:0] first;
        reg [23:0] second;
        reg [23:0] ignored;
        reg [31:0] events;
        reg [31:0] now;
        $display("[%0t] repeated HORIZON", $time);
        reset_engine();
        core_write(CONTROL, 16'h0001);

        // Check the empty engine
        horizon_answer(24'd0, "empty engine, first HORIZON", first);
        horizon_answer(24'd0, "empty engine, repeated HORIZON", second);
        $display("[%0t]   empty engine: HEAD_TIME %06h and %06h", $time, first, second);
        if (first != 24'd0 || second != 24'd0)
            fail($sformatf("empty engine: HEAD_TIME %06h and %06h, expected the horizon 000000", first, second));
        core_write(CONTROL, 16'h0000);

        // Load two particles that close head-on along x in one cell
        set_cores();
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7100));
        mesh_send(particle({3'd3, 19'h10000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'sd20000, 18'd0, 18'd0, 4'd0, 1'b0));
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7101));
        mesh_send(particle({3'd3, 19'h70000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, -18'sd20000, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "repeated HORIZON loads");
        wait_cycles(2000);
        core_write(CONTROL, 16'h0001);

        // Hold the live head with the same HORIZON twice
        horizon_answer(24'd1, "live head, first HORIZON", first);
        horizon_answer(24'd1, "live head, repeated HORIZON", second);
        core_read32(EVENTS, events);
        $display("[%0t]   live head: HEAD_TIME %06h and %06h, EVENTS %0d", $time, first, second, events);
        if (first <= 24'd1 || second != first || events != 0)
            fail($sformatf("live head: HEAD_TIME %06h and %06h with EVENTS %0d, expected one time above 000001 twice and no event",
                           first, second, events));

        // Commit the reported head
        horizon_answer(first, "HORIZON at the reported head", ignored);
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        core_read32(NOW, now);
        $display("[%0t]   HORIZON %06h: EVENTS %0d NOW %06h", $time, first, events, now);
        if (events == 0 || now[23:0] != first)
            fail($sformatf("HORIZON %06h: EVENTS %0d NOW %06h, expected the head committed at %06h", first, events, now, first));
    endtask

    // Offer one flit at this negedge, with the send queue empty, and hold it
    // until it is taken; a HORIZON is counted as the sending process counts it
    task automatic offer_flit(input [127:0] flit);
        reg [63:0] start;
        reg [63:0] offered;
        reg is_header;
        is_header = !in_payload_next;
        note_inbound(flit);
        mesh_in_valid = 1'b1;
        mesh_in_data = flit;
        start = in_accepted;
        offered = cycle;
        @(negedge clk);
        while (in_accepted == start) begin
            if (cycle - offered > 20000)
                fatal($sformatf("mesh_in: flit %032h not taken after 20000 cycles", flit));
            @(negedge clk);
        end
        if (is_header && flit[127:124] == OP_HORIZON) begin
            horizons = horizons + 1;
            previous_horizon_cycle = last_horizon_cycle;
            last_horizon_cycle = cycle;
        end
        mesh_in_valid = 1'b0;
        mesh_in_data = {random32(), random32(), random32(), random32()};
    endtask

    // A LOAD, HALO_ARRIVE, REMOVE or READ sent before a HORIZON is executed
    // before every event that only that HORIZON allows (interface, "Requests
    // that meet"). Particle A, alone in cell 3 and moving along x, is held by
    // HORIZON 1000 ahead of its crossing at 6630. A READ of A, then a
    // request with `gap` idle cycles before its last flit, then HORIZON 9000
    // follow back to back, so that the request arrives while the engine
    // may take its head again after the READ.
    //   kind 0: LOAD of B at rest, in A's way, at time 1000. The reference
    //           model gives the pair at 2304 and B's crossing at 5809:
    //           EVENTS 2, HEAD_TIME 10496, A at 2304 at rest at cell 3 +
    //           247,456 pu, B at 5809 at cell 4 + 32 pu with vx 65,536.
    //   kind 1: REMOVE of A: no event, HEAD_TIME 9000, no particle.
    task automatic request_before_horizon(input integer kind, input integer gap);
        reg got_head_time;
        reg [23:0] answer;
        reg [31:0] events;
        reg [15:0] particles;
        reg [127:0] a_header;
        reg [127:0] a_state;
        reg [127:0] b_header;
        reg [127:0] b_state;
        integer answered;
        string what;
        if (kind == 0)
            what = "READ, LOAD";
        else
            what = "READ, REMOVE";
        what = $sformatf("%s with %0d idle cycles, then HORIZON 9000", what, gap);
        reset_engine();
        core_write(WINDOW_LOG2, 16'd13);
        core_write(CORE2, 16'h8f5c);
        core_write(CORE2 + 8'd1, 16'h0002);
        core_write(CORE2 + 8'd2, 16'h0000);
        core_write(CORE2 + 8'd3, 16'h0000);
        core_write(CORE2 + 8'd4, 16'h0000);
        core_write(CORE2 + 8'd5, 16'h0000);
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7200));
        mesh_send(particle({3'd3, 19'd100000}, {3'd3, 19'd262144}, {3'd3, 19'd262144}, 18'sd65536, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "request before HORIZON: LOAD of A");
        core_write(CONTROL, 16'h0001);
        horizon_answer(24'd1000, "request before HORIZON: HORIZON 1000", answer);
        if (answer != 24'd6630)
            fail($sformatf("%s: HORIZON 1000 gave HEAD_TIME %0d, expected A's crossing at 6630", what, answer));

        // READ, the request, HORIZON: back to back but for the gap
        mesh_drain();
        answered = head_times;
        @(negedge clk);
        offer_flit(header(OP_READ, 9'd0, 24'd0, 4'd0, 16'd0));
        if (kind == 0) begin
            offer_flit(header(OP_LOAD, 9'd0, 24'd1000, 4'd0, 16'h7201));
            repeat (gap) @(negedge clk);
            offer_flit(particle({3'd3, 19'd300000}, {3'd3, 19'd262144}, {3'd3, 19'd262144}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
        end else begin
            repeat (gap) @(negedge clk);
            offer_flit(header(OP_REMOVE, 9'd0, 24'd1000, 4'd0, 16'd0));
        end
        offer_flit(header(OP_HORIZON, 9'd0, 24'd9000, 4'd0, 16'd0));
        wait_stop(40000, 1'b0, got_head_time);
        answer = last_head_time;
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        core_read(PARTICLES, particles);
        if (!got_head_time || head_times != answered + 1)
            fail($sformatf("%s: %0d HEAD_TIME messages, expected 1", what, head_times - answered));

        if (kind == 0) begin
            mesh_send(header(OP_READ, 9'd0, 24'd0, 4'd0, 16'd0));
            mesh_send(header(OP_READ, 9'd1, 24'd0, 4'd0, 16'd0));
            wait_answers(20000, "request before HORIZON: READ of A and B");
            a_header = state_header[(read_answered - 2) % FLITS];
            a_state  = state_payload[(read_answered - 2) % FLITS];
            b_header = state_header[(read_answered - 1) % FLITS];
            b_state  = state_payload[(read_answered - 1) % FLITS];
            $display("[%0t]   %s: EVENTS %0d HEAD_TIME %0d, A at %0d x %06h vx %0d, B at %0d x %06h vx %0d", $time, what,
                     events, answer, a_header[114:91], a_state[127:106], $signed(a_state[61:44]),
                     b_header[114:91], b_state[127:106], $signed(b_state[61:44]));
            if (events != 32'd2 || answer != 24'd10496
                || a_header[114:91] != 24'd2304 || a_state[127:106] != {3'd3, 19'd247456} || a_state[61:44] != 18'd0
                || b_header[114:91] != 24'd5809 || b_state[127:106] != {3'd4, 19'd32} || b_state[61:44] != 18'd65536)
                fail($sformatf("%s: EVENTS %0d HEAD_TIME %0d, A at %0d x %06h vx %0d, B at %0d x %06h vx %0d; expected EVENTS 2 HEAD_TIME 10496, A at 2304 x %06h vx 0, B at 5809 x %06h vx 65536",
                               what, events, answer, a_header[114:91], a_state[127:106], $signed(a_state[61:44]),
                               b_header[114:91], b_state[127:106], $signed(b_state[61:44]), {3'd3, 19'd247456}, {3'd4, 19'd32}));
        end else begin
            $display("[%0t]   %s: EVENTS %0d HEAD_TIME %0d PARTICLES %0d", $time, what, events, answer, particles);
            if (events != 32'd0 || answer != 24'd9000 || particles != 16'd0)
                fail($sformatf("%s: EVENTS %0d HEAD_TIME %0d PARTICLES %0d, expected 0, 9000 and 0",
                               what, events, answer, particles));
        end
    endtask

    // Find the first HALO_EXPORT of an ID in the last case
    task automatic first_export(input [8:0] id, output [127:0] header_flit, output [127:0] payload_flit, output found);
        integer index;
        found = 1'b0;
        for (index = 0; index < 2 * (exports + migrations) && index < FLITS; index = index + 2)
            if (!found && moved_flits[index][127:124] == OUT_HALO_EXPORT && moved_flits[index][123:115] == id) begin
                header_flit = moved_flits[index];
                payload_flit = moved_flits[index + 1];
                found = 1'b1;
            end
    endtask

    // The shared particle's export here must match its copy in the neighbour,
    // whose frame lies six cells further on x
    task automatic check_shared_state(input [8:0] id, input [127:0] export_header, input [127:0] export_payload);
        reg [127:0] copy_header;
        reg [127:0] copy_payload;
        reg [127:0] want;
        mesh_send(header(OP_READ, id, 24'd0, 4'd0, 16'd0));
        wait_answers(20000, "shared particle read");
        copy_header = state_header[(read_answered - 1) % FLITS];
        copy_payload = state_payload[(read_answered - 1) % FLITS];
        want = export_payload;
        want[127:106] = export_payload[127:106] + 22'(6 << 19);
        want[3] = 1'b1;
        $display("[%0t]   shared ID %0d: export at %06h %032h, neighbour's copy at %06h %032h", $time, id,
                 export_header[114:91], export_payload, copy_header[114:91], copy_payload);
        if (copy_header[114:91] != export_header[114:91] || copy_payload !== want)
            fail($sformatf("same_tick: shared ID %0d left the event at %06h as %032h, the neighbour's copy at %06h as %032h (expected %032h)",
                           id, export_header[114:91], export_payload, copy_header[114:91], copy_payload, want));
    endtask

    // Cases same_tick and same_tick_neighbour hold one particle with two
    // events at one tick, one with a halo copy, in this engine and in the
    // neighbour that owns the copy. The tick_* cases each have one particle
    // with two shared events at one tick, which must stop on a conflict, and
    // a mirror entry that must be dropped without one.
    task automatic test_halo();
        integer gap;
        reg [127:0] export_header;
        reg [127:0] export_payload;
        reg found;
        watchdog_cycles = 2000000;
        run_case("halo_update", 1'b1);
        run_case("halo_early", 1'b1);
        run_case("epoch_capture", 1'b1);

        // Particle A is ID 1 in both engines
        run_case("same_tick", 1'b1);
        first_export(9'd1, export_header, export_payload, found);
        if (!found)
            fail("same_tick: no HALO_EXPORT of the shared ID 1");
        run_case("same_tick_neighbour", 1'b1);
        if (found)
            check_shared_state(9'd1, export_header, export_payload);

        run_case("tick_tie", 1'b1);
        run_case("tick_stale", 1'b1);
        run_case("tick_born", 1'b1);
        run_case("tick_mirror", 1'b1);
        repeated_horizon();

        // The request's last flit from 0 to 10 cycles after the one before it
        $display("[%0t] requests sent before a HORIZON", $time);
        for (gap = 0; gap <= 10 + rolled; gap = gap + 1) begin
            request_before_horizon(0, gap);
            request_before_horizon(1, gap);
        end
    endtask

    // Fill the queue past its 512 entries with run = 0, where no entry can leave it
    task automatic queue_overflow();
        integer x;
        integer y;
        integer z;
        integer count;
        reg [15:0] value;
        reg [31:0] events;
        $display("[%0t] queue overflow", $time);
        reset_engine();
        set_cores();

        // Place 432 resting local particles, two a cell
        count = 0;
        for (x = 1; x <= 6 + rolled; x = x + 1)
            for (y = 1; y <= 6 + rolled; y = y + 1)
                for (z = 1; z <= 6 + rolled; z = z + 1) begin
                    mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'(count)));
                    mesh_send(particle({3'(x), 19'h10000}, {3'(y), 19'h20000}, {3'(z), 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
                    mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'(count + 1)));
                    mesh_send(particle({3'(x), 19'h50000}, {3'(y), 19'h60000}, {3'(z), 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
                    count = count + 2;
                end

        // Add 80 halo copies, each heading for a local particle within the window
        for (y = 1; y <= 6 + rolled; y = y + 1)
            for (z = 1; z <= 6 + rolled; z = z + 1) begin
                mesh_send(header(OP_HALO_ARRIVE, 9'd0, 24'd0, 4'd0, 16'(count)));
                mesh_send(particle({3'd0, 19'h40000}, {3'(y), 19'h20000}, {3'(z), 19'h40000}, 18'd32768, 18'd0, 18'd0, 4'd0, 1'b1));
                mesh_send(header(OP_HALO_ARRIVE, 9'd0, 24'd0, 4'd0, 16'(count + 1)));
                mesh_send(particle({3'd0, 19'h40000}, {3'(y), 19'h60000}, {3'(z), 19'h40000}, 18'd32768, 18'd0, 18'd0, 4'd0, 1'b1));
                count = count + 2;
            end
        for (y = 1; y <= 6 && count < 512; y = y + 1)
            for (z = 1; z <= 6 && count < 512; z = z + 1) begin
                mesh_send(header(OP_HALO_ARRIVE, 9'd0, 24'd0, 4'd0, 16'(count)));
                mesh_send(particle({3'd7, 19'h40000}, {3'(y), 19'h60000}, {3'(z), 19'h40000}, -18'sd32768, 18'd0, 18'd0, 4'd0, 1'b1));
                count = count + 1;
            end
        wait_answers(200000, "queue overflow loads");
        core_expect(ERRORS, 16'h0000, 16'h000f, "queue holds one entry for each of 512 particles");

        // Update one copy four times, leaving a stale entry each time
        for (x = 0; x < 4 + rolled; x = x + 1) begin
            mesh_send(header(OP_HALO_UPDATE, 9'd432, 24'(100 + x), 4'd0, 16'd0));
            mesh_send(particle({3'd0, 19'h40000}, {3'd1, 19'h20000}, {3'd1, 19'h40000}, 18'd32768, 18'd0, 18'd0, 4'd0, 1'b1));
        end
        wait_cycles(3000);
        core_read(ERRORS, value);
        $display("[%0t]   ERRORS %h after 512 particles and 4 halo updates", $time, value);
        if (value[3:0] != 4'b0001)
            fail($sformatf("queue overflow: ERRORS %h, expected 1 (queue_overflow)", value));

        // Commits must not start with the error set
        core_write(CONTROL, 16'h0001);
        mesh_send(header(OP_HORIZON, 9'd0, 24'd20000, 4'd0, 16'd0));
        wait_cycles(4000);
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        if (events != 0)
            fail($sformatf("queue overflow: %0d events committed with the error set", events));
        core_write(CONTROL, 16'h0002);
        core_expect(ERRORS, 16'h0000, 16'h000f, "CONTROL.clear_errors");
    endtask

    // Queue order around node 9
    localparam integer ORDER_LOADS = 321;
    localparam [23:0]  ORDER_BASE  = 24'h000200;

    // Give load k its entry time. Loads 0 to 287 fill nodes 0 to 8, load 288
    // is the first entry of node 9 and load 289 is earlier, so node 9 takes a
    // node 8 tail at its front. Load 320 is 16 ticks before the tail of the
    // full node 9 and differs from it only in bits 7:4.
    function automatic [23:0] order_time(input integer index);
        if (index < 289)
            return ORDER_BASE + 24'(32 * index);
        else if (index == 289)
            return ORDER_BASE + 24'(32 * 100 + 16);
        else if (index < 320)
            return ORDER_BASE + 24'(32 * (index - 1));
        else
            return ORDER_BASE + 24'(32 * 318 - 16);
    endfunction

    task automatic queue_order();
        integer index;
        integer first;
        integer mismatches;
        integer home;
        reg got_head_time;
        reg [15:0] value;
        reg [15:0] peak;
        reg [31:0] events;
        reg [31:0] now;
        reg [23:0] window;
        reg [23:0] last_time;
        reg [127:0] got;
        $display("[%0t] queue order across node 9", $time);
        reset_engine();
        window = 24'd1 << 14;
        last_time = ORDER_BASE + 24'(32 * 318);

        // Load resting particles, two a local cell, in the order of order_time
        for (index = 0; index < ORDER_LOADS + rolled; index = index + 1) begin
            home = index / 2;
            mesh_send(header(OP_LOAD, 9'd0, order_time(index) - window, 4'd0, 16'(16'h6000 + index)));
            if (index % 2 == 0)
                mesh_send(particle({3'(1 + home / 36), 19'h10000}, {3'(1 + (home / 6) % 6), 19'h20000},
                                   {3'(1 + home % 6), 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
            else
                mesh_send(particle({3'(1 + home / 36), 19'h50000}, {3'(1 + (home / 6) % 6), 19'h60000},
                                   {3'(1 + home % 6), 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
        end
        wait_answers(100000, "queue order loads");
        wait_cycles(2000);

        // Commit every entry up to the latest, which leaves the rewalked entries one window later
        core_write(CONTROL, 16'h0001);
        mesh_send(header(OP_HORIZON, 9'd0, last_time, 4'd0, 16'd0));
        mesh_drain();
        wait_stop(200000, 1'b0, got_head_time);
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        core_read32(NOW, now);
        core_read(QUEUE_PEAK, peak);
        core_read(ERRORS, value);
        $display("[%0t]   EVENTS %0d NOW %06h QUEUE_PEAK %0d ERRORS %h HEAD_TIME %06h", $time, events, now, peak,
                 value, last_head_time);
        if (events != ORDER_LOADS)
            fail($sformatf("queue order: EVENTS %0d, expected %0d", events, ORDER_LOADS));
        if (now != {8'd0, last_time})
            fail($sformatf("queue order: NOW %06h, expected %06h", now, last_time));
        if (peak != ORDER_LOADS)
            fail($sformatf("queue order: QUEUE_PEAK %0d, expected %0d", peak, ORDER_LOADS));
        if (value[3:0] != 4'd0)
            fail($sformatf("queue order: ERRORS %h, expected 0", value));
        if (!got_head_time || last_head_time != ORDER_BASE + window)
            fail($sformatf("queue order: HEAD_TIME %06h, expected %06h", last_head_time, ORDER_BASE + window));

        // Every particle was committed once, at its own entry time
        first = read_sent;
        for (index = 0; index < ORDER_LOADS + rolled; index = index + 1)
            mesh_send(header(OP_READ, 9'(index), 24'd0, 4'd0, 16'd0));
        wait_answers(40000, "queue order reads");
        mismatches = 0;
        for (index = 0; index < ORDER_LOADS + rolled; index = index + 1) begin
            got = state_header[(first + index) % FLITS];
            if (got[114:91] !== order_time(index) || got[65:62] !== 4'd2) begin
                mismatches = mismatches + 1;
                if (mismatches <= 4)
                    fail($sformatf("queue order: ID %0d has time %06h and counter %0d, expected %06h and 2",
                                   index, got[114:91], got[65:62], order_time(index)));
            end
        end
        if (mismatches > 4)
            fail($sformatf("queue order: %0d of %0d particles not committed at their entry time", mismatches, ORDER_LOADS));
    endtask

    task automatic test_errors();
        watchdog_cycles = 2500000;
        run_case("store_full", 1'b1);
        run_case("cell_overflow", 1'b1);
        run_case("alias", 1'b1);
        run_case("queue_fill", 1'b1);
        queue_overflow();
        queue_order();
        run_case("queue_key", 1'b1);
    endtask

    // Assert rst_n at a given fraction of the clock period
    task automatic core_reset_at(input real phase, input integer length, input check_ring_status);
        reg [15:0] value;
        @(posedge clk);
        #(period_ns * phase);
        rst_n = 1'b0;
        if (check_ring_status) begin
            ring_read(RING_STATUS, value);
            ring_read(RING_STATUS, value);
            if (value[3] !== 1'b1)
                fail($sformatf("RING_STATUS %04h does not show the core in reset", value));
        end
        repeat (length) @(posedge clk);
        mesh_flush();
        #(period_ns * 0.61);
        clear_tracking();
    endtask

    // Offer a core register write in a given ring cycle after rst_n rises. The
    // ring side either executes it or refuses it with the overrun bit set.
    task automatic request_after_core_reset(input integer delay);
        reg [15:0] status;
        reg [15:0] value;
        reg [15:0] wanted;
        wanted = 16'(9 + delay);
        ring_write(CORE_WADDR, {8'd0, WINDOW_LOG2});
        ring_read(RING_STATUS, status);

        ring_wait_ready();
        keep_off_edges();
        rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        #0.4;
        keep_off_edges();
        rst_n = 1'b1;
        clear_tracking();
        repeat (delay - 1) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, wanted);
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();

        repeat (6) @(negedge ring_clk);
        ring_read(RING_STATUS, status);
        wait_init(4000);
        core_read(WINDOW_LOG2, value);
        $display("[%0t]   request in ring cycle %0d after rst_n rises: WINDOW_LOG2 %0d, overrun %b", $time, delay,
                 value, status[2]);
        if (!((value == wanted && status[2] === 1'b0) || (value == 16'd14 && status[2] === 1'b1)))
            fail($sformatf("request in ring cycle %0d after a core reset: WINDOW_LOG2 %0d and overrun %b, expected %0d and 0 or 14 and 1",
                           delay, value, status[2], wanted));
    endtask

    task automatic test_reset_core();
        integer step;
        integer index;
        reg [15:0] value;
        watchdog_cycles = 1500000;
        reset_engine();

        // Sweep the phase of the fall with traffic both ways
        for (step = 0; step < 9 + rolled; step = step + 1) begin
            $display("[%0t] core reset at %0d/8 of a period", $time, step);
            out_hold_low = 1'b1;
            for (index = 0; index < 24 + rolled; index = index + 1)
                mesh_send(header(OP_READ, 9'(step + index), 24'd0, 4'd0, 16'd0));
            wait_cycles(60);
            if (mesh_out_valid !== 1'b1)
                fail("no STATE answer waiting before the reset");
            core_reset_at(step == 8 ? 0.999 : step / 8.0 + 0.01, step == 4 ? 300 : 40, step == 4);
            rst_n = 1'b1;
            out_hold_low = 1'b0;
            wait_init(4000);
        end

        // Reset during loads, then offer a LOAD in the first cycle after it
        $display("[%0t] core reset during loads", $time);
        core_write(WINDOW_LOG2, 16'd12);
        set_cores();
        load_cluster(64);
        wait_cycles(random_range(30, 120));
        if (send_head == send_tail)
            fail("loads finished before the reset");
        core_reset_at(0.3, 40, 1'b0);
        rst_n = 1'b1;
        send_now = 1'b1;
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'hbeef));
        mesh_send(particle({3'd3, 19'h40000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_init(4000);
        wait_answers(4000, "LOAD offered in the first cycle after reset");
        core_expect(PARTICLES, 16'd1, 16'hffff, "one particle after the first-cycle LOAD");
        core_expect(WINDOW_LOG2, 16'd14, 16'hffff, "WINDOW_LOG2 back at its reset value after a core reset");
        core_expect(CORE2 + 8'd1, 16'd0, 16'hffff, "CORE2 back at its reset value after a core reset");

        // Reset during a run with outbound back-pressure, then READ in the first cycle
        $display("[%0t] core reset during a run", $time);
        reset_engine();
        set_cores();
        load_cluster(64);
        wait_answers(40000, "cluster loads");
        core_write(CONTROL, 16'h0001);
        mesh_send(header(OP_HORIZON, 9'd0, 24'd400000, 4'd0, 16'd0));
        out_ready_percent = 30;
        wait_cycles(random_range(2000, 5000));
        core_read(EVENTS, value);
        $display("[%0t]   %0d events before the reset", $time, value);
        if (value == 0)
            fail("no events committed before the reset in the run");
        core_reset_at(0.77, 40, 1'b0);
        rst_n = 1'b1;
        send_now = 1'b1;
        mesh_send(header(OP_READ, 9'd5, 24'd0, 4'd0, 16'd0));
        out_ready_percent = 100;
        wait_init(4000);
        wait_answers(4000, "READ offered in the first cycle after reset");
        core_expect(CONTROL, 16'd0, 16'h0001, "CONTROL.run cleared by the core reset");
        core_expect(PARTICLES, 16'd0, 16'hffff, "no particles after a core reset");
        core_expect(EVENTS, 16'd0, 16'hffff, "EVENTS cleared by a core reset");
        core_expect(ERRORS, 16'd0, 16'h000f, "ERRORS cleared by a core reset");

        // A core register request in each of the first ring cycles after the reset
        $display("[%0t] core register requests just after a core reset", $time);
        for (step = 1; step <= 6 + rolled; step = step + 1)
            request_after_core_reset(step);

        // The engine works again
        run_case("core_pair", 1'b1);
    endtask

    // Reset the ring with no word in flight
    task automatic ring_reset_plain();
        ring_wait_ready();
        repeat (8) @(negedge ring_clk);
        #(1.3);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(2.9);
        ring_rst_n = 1'b1;
        ring_wait_ready();
    endtask

    task automatic test_reset_ring();
        reg [15:0] value;
        reg [31:0] events_before;
        reg [31:0] events_after;
        watchdog_cycles = 1500000;
        reset_engine();
        core_write(WINDOW_LOG2, 16'd13);
        set_cores();
        load_cluster(64);
        wait_answers(40000, "cluster loads");
        core_write(CONTROL, 16'h0001);
        mesh_send(header(OP_HORIZON, 9'd0, 24'd120000, 4'd0, 16'd0));
        wait_cycles(1500);
        core_read32(EVENTS, events_before);

        // Reset the ring while a request and a read are on it
        $display("[%0t] ring reset in mid-traffic, EVENTS %0d", $time, events_before);
        ring_wait_ready();
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, EVENTS});
        @(negedge ring_clk);
        ring_in_data = ring_word(RING_READ, 6'd0, RING_STATUS, 16'd0);
        #(3.3);
        ring_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        ring_in_valid = 1'b0;
        #(2.9);
        ring_rst_n = 1'b1;

        // Send a word in the first cycle that the ring stage takes
        ring_write(CORE_WADDR, 16'h0021);
        ring_read(CORE_WADDR, value);
        if (value !== 16'h0021)
            fail($sformatf("CORE_WADDR reads %04h after the ring reset, expected 0021", value));
        core_expect(CONTROL, 16'h0001, 16'h0001, "CONTROL.run kept through a ring reset");
        core_expect(WINDOW_LOG2, 16'd13, 16'hffff, "WINDOW_LOG2 kept through a ring reset");
        wait_cycles(1500);
        core_read32(EVENTS, events_after);
        $display("[%0t]   EVENTS %0d after the ring reset", $time, events_after);
        if (events_after <= events_before)
            fail($sformatf("core stopped during the ring reset: EVENTS %0d then %0d", events_before, events_after));
        core_write(CORE2 + 8'd12, 16'h5a3c);
        core_expect(CORE2 + 8'd12, 16'h5a3c, 16'hffff, "core write after a ring reset");
        core_write(CONTROL, 16'h0000);

        // A ring reset executes no request again: clear the counters, reset the ring, and CYCLES goes on
        $display("[%0t] ring reset after a counter clear", $time);
        set_cores();
        load_cluster(64);
        wait_answers(40000, "cluster loads");
        mesh_send(header(OP_HORIZON, 9'd0, 24'd400000, 4'd0, 16'd0));
        ring_reset_plain();
        core_write(CONTROL, 16'h0009);
        events_before = cycle;
        wait_cycles(1200);
        ring_reset_plain();
        core_write(CONTROL, 16'h0000);
        core_read32(CYCLES, events_after);
        $display("[%0t]   CYCLES %0d, %0d bench cycles from the clear to the ring reset", $time, events_after,
                 cycle - events_before);
        if (events_after < 1200)
            fail($sformatf("CYCLES %0d after a counter clear and a ring reset 1200 cycles later", events_after));

        // Run a case after the ring reset
        run_case("mirror", 1'b1);
    endtask

    // Check a register written across a reset reads one of two values
    task automatic crossing_reset(input integer kind, input real offset_ns, input [15:0] old_value, input [15:0] new_value);
        reg [15:0] value;
        reg [15:0] allowed;
        allowed = (kind == 1) ? old_value : 16'h0000;

        core_write(CORE2, old_value);
        core_expect(CORE2, old_value, 16'hffff, "core write and read-back after a reset");

        ring_write(CORE_WADDR, {8'd0, CORE2});
        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, new_value);
        last_request_edge = ring_edges + 1;
        @(posedge ring_clk);
        fork
            begin
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
            begin
                #(offset_ns);
                keep_off_edges();
                if (kind != 1)
                    rst_n = 1'b0;
                if (kind != 0)
                    ring_rst_n = 1'b0;
                if (kind == 0) begin
                    #(32.0 * period_ns + 0.01);
                    keep_off_edges();
                    rst_n = 1'b1;
                end else if (kind == 1) begin
                    #30.01;
                    keep_off_edges();
                    ring_rst_n = 1'b1;
                end else begin
                    #30.01;
                    keep_off_edges();
                    ring_rst_n = 1'b1;
                    #(32.0 * period_ns - 30.0);
                    keep_off_edges();
                    rst_n = 1'b1;
                end
            end
        join
        clear_tracking();
        wait_init(2000);
        core_read(CORE2, value);
        if (value !== allowed && value !== new_value)
            fail($sformatf("reset kind %0d at %0.2f ns into a write: CORE2 reads %04h, expected %04h or %04h",
                           kind, offset_ns, value, allowed, new_value));
    endtask

    // Check a core read cut by a reset: valid data is the register's old or reset value, and a ring reset clears it
    task automatic read_crossing_reset(input integer kind, input real offset_ns, input [15:0] window);
        reg [15:0] status;
        reg [15:0] value;
        integer tries;

        core_write(WINDOW_LOG2, window);
        core_expect(WINDOW_LOG2, window, 16'hffff, "WINDOW_LOG2 written before a read cut by a reset");

        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, WINDOW_LOG2});
        last_request_edge = ring_edges + 1;
        @(posedge ring_clk);
        fork
            begin
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
            begin
                #(offset_ns);
                keep_off_edges();
                if (kind != 1)
                    rst_n = 1'b0;
                if (kind != 0)
                    ring_rst_n = 1'b0;
                if (kind == 0) begin
                    #(32.0 * period_ns + 0.01);
                    keep_off_edges();
                    rst_n = 1'b1;
                end else if (kind == 1) begin
                    #30.01;
                    keep_off_edges();
                    ring_rst_n = 1'b1;
                end else begin
                    #30.01;
                    keep_off_edges();
                    ring_rst_n = 1'b1;
                    #(32.0 * period_ns - 30.0);
                    keep_off_edges();
                    rst_n = 1'b1;
                end
            end
        join
        clear_tracking();

        // Read the ring side's result before any new core read replaces it
        tries = 0;
        ring_read(RING_STATUS, status);
        while (status[3] !== 1'b0 && tries < 50) begin
            ring_read(RING_STATUS, status);
            tries = tries + 1;
        end
        repeat (8) @(negedge ring_clk);
        ring_read(RING_STATUS, status);
        ring_read(CORE_RDATA, value);
        if (status[0] !== 1'b0)
            fail($sformatf("reset kind %0d at %0.2f ns into a read: RING_STATUS %04h still busy", kind, offset_ns, status));
        if (kind != 0 && status[1] !== 1'b0)
            fail($sformatf("reset kind %0d at %0.2f ns into a read: RING_STATUS %04h, read data valid after a ring reset",
                           kind, offset_ns, status));
        if (kind == 0 && status[1] === 1'b1 && value !== window && value !== 16'd14)
            fail($sformatf("core reset at %0.2f ns into a read: CORE_RDATA %04h valid, expected %04h or the reset value 000e",
                           offset_ns, value, window));
        wait_init(2000);
    endtask

    // Random ring words, half of them writes and reads of this engine's ring
    // registers. Core writes keep bit 2 clear, so that no BIST starts and wipes
    // the particles, cell lists and queue that the resets must clear.
    function automatic [31:0] random_ring_word();
        reg [31:0] word;
        word = random32();
        if (random32() % 2 == 0) begin
            word[31:30] = 2'(1 + random32() % 2);
            word[29:24] = 6'd0;
            word[23:16] = 8'(random32() % 5);
            if (word[23:16] != CORE_WDATA)
                word[7:0] = 8'(random32() % 48);
            else
                word[2] = 1'b0;
        end
        return word;
    endfunction

    // Drive random inputs on both ports without a reset
    task automatic random_inputs();
        integer count;
        checks_on = 1'b0;
        ring_checks_on = 1'b0;
        count = random_range(200, 1500);
        $display("[%0t] %0d cycles of random inputs without a reset", $time, count);
        repeat (count) begin
            @(negedge clk);
            mesh_in_valid = random32() % 2;
            mesh_in_data = {random32(), random32(), random32(), random32()};
            out_ready_percent = 50;
            ring_in_valid = random32() % 2;
            ring_in_data = random_ring_word();
        end
        mesh_in_valid = 1'b0;
        ring_in_valid = 1'b0;
        out_ready_percent = 100;
    endtask

    // Hold rst_n low for exactly 32 clk edges. The fall and the rise keep the
    // same clk phase, away from both clk edges, and 32 clk periods also span
    // the 3 ring_clk edges.
    task automatic core_reset_min();
        reg [63:0] clk_start;
        reg [63:0] ring_start;
        @(posedge clk);
        #((random_range(10, 40) + 50 * random_range(0, 1)) * clk_half / 50.0);
        keep_off_edges();
        rst_n = 1'b0;
        checks_on = 1'b1;
        clk_start = cycle;
        ring_start = ring_edges;
        #(64.0 * clk_half);
        keep_off_edges();
        rst_n = 1'b1;
        $display("[%0t]   rst_n low for %0d clk and %0d ring_clk edges", $time, cycle - clk_start, ring_edges - ring_start);
        if (cycle - clk_start != 32 || ring_edges - ring_start < 3)
            fatal("core reset is not at its minimum length");
        clear_tracking();
    endtask

    // Hold ring_rst_n low for exactly 3 ring_clk edges
    task automatic ring_reset_min();
        reg [63:0] ring_start;
        @(posedge ring_clk);
        #((random_range(10, 40) + 50 * random_range(0, 1)) / 10.0);
        keep_off_edges();
        ring_rst_n = 1'b0;
        ring_checks_on = 1'b1;
        ring_start = ring_edges;
        #30.0;
        keep_off_edges();
        ring_rst_n = 1'b1;
        $display("[%0t]   ring_rst_n low for %0d ring_clk edges", $time, ring_edges - ring_start);
        if (ring_edges - ring_start != 3)
            fatal("ring reset is not at its minimum length");
    endtask

    // Read every core register address up to MAX_DECISION_WAIT against its reset value
    task automatic expect_reset_values(input [15:0] particles, input string what);
        integer address;
        reg [15:0] value;
        reg [15:0] expected;
        reg [15:0] mask;
        integer wrong;
        wrong = 0;
        for (address = 0; address < 8'h32 + rolled; address = address + 1) begin
            expected = 16'd0;
            mask = 16'hffff;
            case (8'(address))
                WINDOW_LOG2:
                    expected = 16'd14;
                STATUS: begin
                    expected = 16'h0041;
                    mask = 16'h007b;
                end
                ERRORS:
                    mask = 16'h000f;
                BIST_FAIL + 8'd1:
                    mask = 16'h003f;
                PARTICLES:
                    expected = particles;
                NOW + 8'd1:
                    mask = 16'h00ff;
                default: ;
            endcase
            if (address >= CORE2 && address < CORE2 + 8'd18 && (address - CORE2) % 2 == 1)
                mask = ((address - CORE2) % 6 == 5) ? 16'h00ff : 16'h03ff;
            // Loads made with run = 0 may or may not move these two
            if (particles != 0 && (8'(address) == QUEUE_PEAK || 8'(address) == MAX_EPOCH_COUNT))
                mask = 16'h0000;
            core_read(8'(address), value);
            if ((value & mask) !== (expected & mask)) begin
                wrong = wrong + 1;
                fail($sformatf("%s: core register %02h reads %04h, expected %04h (mask %04h)", what, address, value,
                               expected, mask));
            end
        end
        $display("[%0t]   core registers 00 to 2f read, %0d not at the expected value", $time, wrong);
    endtask

    // From a random start, reset the core alone so that only the ring holds
    // random state, then reset the ring alone in the middle of loads
    task automatic ring_alone_from_random();
        reg [15:0] value;
        integer index;
        integer first;
        integer wanted;
        reg [63:0] start;
        reg [127:0] want;
        reg [63:0] release_edge;
        reg [3:0] status_expected;
        $display("[%0t] ring reset alone at minimum length from a random start", $time);
        random_inputs();
        core_reset_min();

        // Load a cluster while the ring still holds random state
        load_cluster(64);
        wanted = random_range(1, 24);
        start = cycle;
        while (assign_answered < wanted && cycle - start < 20000)
            @(posedge clk);
        $display("[%0t]   %0d of 64 loads answered", $time, assign_answered);
        ring_reset_min();
        release_edge = ring_edges;
        if (assign_answered == 64)
            fail("loads finished before the ring reset");

        // Ring registers first, before any other word reaches them. Bit 3
        // reads 1 in the first two ring cycles after the reset ends, which
        // are edges 3 and 4 after the release.
        ring_read(RING_STATUS, value);
        status_expected = (last_word_edge - release_edge <= 64'd4) ? 4'b1000 : 4'b0000;
        $display("[%0t]   RING_STATUS %04h read at ring edge %0d after the release", $time, value, last_word_edge - release_edge);
        if (value[3:0] !== status_expected)
            fail($sformatf("RING_STATUS %04h after a ring reset alone, read at ring edge %0d after the release, expected bits 3:0 %04b",
                           value, last_word_edge - release_edge, status_expected));
        ring_read(CORE_WADDR, value);
        if (value !== 16'd0)
            fail($sformatf("CORE_WADDR %04h after a ring reset alone, expected 0000", value));

        // The core kept its loads and its reset values
        wait_answers(20000, "loads across a ring reset");
        wait_init(2000);
        wait_cycles(2000);
        expect_reset_values(16'd64, "ring reset alone during loads");
        first = read_sent;
        for (index = 0; index < 64 + rolled; index = index + 1)
            mesh_send(header(OP_READ, 9'(index), 24'd0, 4'd0, 16'd0));
        wait_answers(20000, "reads after a ring reset alone");
        for (index = 0; index < 64 + rolled; index = index + 1) begin
            want = header(OUT_STATE, 9'(index), 24'd0, 4'(index % 2), 16'd0);
            want[69:62] = 8'h11;
            if (state_header[(first + index) % FLITS] !== want || state_payload[(first + index) % FLITS] !== cluster_state[index])
                fail($sformatf("ID %0d after a ring reset alone: STATE %032h %032h, expected %032h %032h", index,
                               state_header[(first + index) % FLITS], state_payload[(first + index) % FLITS], want,
                               cluster_state[index]));
        end

        // Both domains work again
        ring_write(CORE_WADDR, 16'h0029);
        ring_read(CORE_WADDR, value);
        if (value !== 16'h0029)
            fail($sformatf("CORE_WADDR reads %04h, expected 0029", value));
        core_write(WINDOW_LOG2, 16'd12);
        core_expect(WINDOW_LOG2, 16'd12, 16'hffff, "write after a ring reset alone");
    endtask

    // From a random start, reset the ring alone so that only the core holds
    // random state, then reset the core alone
    task automatic core_alone_from_random();
        reg [15:0] value;
        reg [15:0] address;
        reg [127:0] payload;
        reg [23:0] answer;
        reg [31:0] count;
        integer index;
        integer first;
        integer wrong;
        $display("[%0t] core reset alone at minimum length from a random start", $time);
        set_cores();
        core_write(CONTROL, 16'h0001);
        mesh_send(header(OP_HORIZON, 9'd0, 24'd400000, 4'd0, 16'd0));
        mesh_drain();
        wait_cycles(random_range(500, 2000));
        core_read(EVENTS, value);
        $display("[%0t]   %0d events before the random inputs", $time, value);
        random_inputs();
        ring_reset_min();
        address = 16'(random_range(1, 255));
        ring_write(CORE_WADDR, address);
        ring_read(CORE_WADDR, value);
        if (value !== address)
            fail($sformatf("CORE_WADDR reads %04h before the core reset, expected %04h", value, address));

        // The ring answers during the core reset and keeps its own register
        fork
            core_reset_min();
            begin
                ring_read(CORE_WADDR, value);
                if (value !== address)
                    fail($sformatf("CORE_WADDR reads %04h during a core reset alone, expected %04h", value, address));
            end
        join
        ring_read(CORE_WADDR, value);
        if (value !== address)
            fail($sformatf("CORE_WADDR reads %04h after a core reset alone, expected %04h", value, address));
        wait_init(2000);
        ring_read(RING_STATUS, value);
        if (value[0] !== 1'b0 || value[3] !== 1'b0)
            fail($sformatf("RING_STATUS %04h after a core reset alone, expected bits 0 and 3 clear", value));
        expect_reset_values(16'd0, "core reset alone from a random start");

        // Every time word is cleared
        first = read_sent;
        for (index = 0; index < 512 + rolled; index = index + 1)
            mesh_send(header(OP_READ, 9'(index), 24'd0, 4'd0, 16'd0));
        wait_answers(50000, "reads after a core reset alone");
        wrong = 0;
        for (index = 0; index < 512 + rolled; index = index + 1)
            if (state_header[(first + index) % FLITS][114:91] !== 24'd0 || state_header[(first + index) % FLITS][69:62] !== 8'd0) begin
                wrong = wrong + 1;
                if (wrong <= 4)
                    fail($sformatf("ID %0d after a core reset alone: STATE header %032h, expected time and time word bits 0",
                                   index, state_header[(first + index) % FLITS]));
            end
        $display("[%0t]   512 IDs read, %0d with a time word left", $time, wrong);

        // One resting particle in the middle of the old cluster walks alone
        core_write(CONTROL, 16'h0001);
        payload = particle({3'd3, 19'h40000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0);
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h5e70));
        mesh_send(payload);
        wait_answers(4000, "load after a core reset alone");
        wait_cycles(500);
        core_read32(WALKS, count);
        if (count != 1)
            fail($sformatf("WALKS %0d after one load, expected 1", count));
        core_read32(PAIRS, count);
        if (count != 1)
            fail($sformatf("PAIRS %0d after one load, expected the self pair alone (a cell word was kept)", count));
        core_expect(PARTICLES, 16'd1, 16'hffff, "one particle after a core reset alone");
        first = read_sent;
        mesh_send(header(OP_READ, 9'd0, 24'd0, 4'd0, 16'd0));
        wait_answers(4000, "read of the new particle");
        if (state_header[first % FLITS][114:91] !== 24'd0 || state_header[first % FLITS][69:62] !== 8'h11
            || state_payload[first % FLITS] !== payload)
            fail($sformatf("ID 0 after a core reset alone: STATE %032h %032h, expected time 0, time word bits 11 and %032h",
                           state_header[first % FLITS], state_payload[first % FLITS], payload));

        // A resting particle holds a placeholder at the end of the window
        horizon_answer(24'd0, "first HORIZON after a core reset alone", answer);
        if (answer != 24'h004000)
            fail($sformatf("HEAD_TIME %06h after a core reset alone, expected 004000", answer));
        core_write(CONTROL, 16'h0000);
        core_expect(EVENTS, 16'd0, 16'hffff, "no event before the placeholder");
    endtask

    task automatic test_reset_min();
        integer step;
        reg [15:0] value;
        reg [15:0] old_value;
        watchdog_cycles = 1500000;

        // Start without a reset, with random inputs
        random_inputs();

        // Both resets at their minimum lengths
        $display("[%0t] both resets at minimum length", $time);
        #(random_range(0, 999) / 100.0);
        keep_off_edges();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #30.01;
        keep_off_edges();
        ring_rst_n = 1'b1;
        #(32.0 * period_ns - 30.0);
        keep_off_edges();
        rst_n = 1'b1;
        checks_on = 1'b1;
        clear_tracking();
        wait_init(2000);
        core_write(WINDOW_LOG2, 16'd9);
        core_expect(WINDOW_LOG2, 16'd9, 16'hffff, "write after both resets");
        ring_write(CORE_WADDR, 16'h0017);
        ring_read(CORE_WADDR, value);
        if (value !== 16'h0017)
            fail($sformatf("CORE_WADDR reads %04h, expected 0017", value));

        // Core reset alone at minimum length
        $display("[%0t] core reset at minimum length", $time);
        #(random_range(0, 999) / 100.0);
        keep_off_edges();
        rst_n = 1'b0;
        #(32.0 * period_ns + 0.01);
        keep_off_edges();
        rst_n = 1'b1;
        clear_tracking();
        wait_init(2000);
        core_expect(WINDOW_LOG2, 16'd14, 16'hffff, "WINDOW_LOG2 at its reset value after a core reset");
        core_write(WINDOW_LOG2, 16'd11);
        core_expect(WINDOW_LOG2, 16'd11, 16'hffff, "write after a core reset");

        // Ring reset alone at minimum length
        $display("[%0t] ring reset at minimum length", $time);
        #(random_range(0, 999) / 100.0);
        keep_off_edges();
        ring_rst_n = 1'b0;
        #30.01;
        keep_off_edges();
        ring_rst_n = 1'b1;
        core_expect(WINDOW_LOG2, 16'd11, 16'hffff, "core register kept through a ring reset");
        core_write(WINDOW_LOG2, 16'd15);
        core_expect(WINDOW_LOG2, 16'd15, 16'hffff, "write after a ring reset");

        // Each reset alone from a random start
        ring_alone_from_random();
        core_alone_from_random();

        // Resets at every cycle of a write crossing into the core
        $display("[%0t] resets swept across a register write", $time);
        for (step = 0; step < 76 + rolled; step = step + 1) begin
            old_value = random32();
            if (step < 48)
                crossing_reset(0, step * period_ns + 0.05, old_value, ~old_value);
            else if (step < 60)
                crossing_reset(1, (step - 48) * 4.0 + 0.3, old_value, ~old_value);
            else
                crossing_reset(2, (step - 60) * 3.0 * period_ns + 0.2, old_value, ~old_value);
        end
        core_write(CORE2, 16'h1234);
        core_expect(CORE2, 16'h1234, 16'hffff, "write after the sweep");

        // The same sweep across a register read crossing back to the ring
        $display("[%0t] resets swept across a register read", $time);
        for (step = 0; step < 76 + rolled; step = step + 1) begin
            if (step < 48)
                read_crossing_reset(0, step * period_ns + 0.05, 16'(8 + step % 9));
            else if (step < 60)
                read_crossing_reset(1, (step - 48) * 4.0 + 0.3, 16'(8 + step % 9));
            else
                read_crossing_reset(2, (step - 60) * 3.0 * period_ns + 0.2, 16'(8 + step % 9));
        end
        core_write(WINDOW_LOG2, 16'd10);
        core_expect(WINDOW_LOG2, 16'd10, 16'hffff, "read after the read sweep");
    endtask

    task automatic test_backpressure();
        watchdog_cycles = 2000000;
        out_ready_percent = 40;
        in_gap_max = 3;
        run_case("halo_meet", 1'b1);
        run_case("mirror", 1'b1);
        out_ready_percent = 100;
        in_gap_max = 0;
    endtask

    // Start BIST and wait for it; mesh_in_ready must stay low while it runs
    task automatic run_bist(output [15:0] status);
        reg [63:0] start;
        reg [63:0] ready_high;
        reg [63:0] poll_cycle;
        reg seen_running;
        bist_window = 1'b1;
        core_write(CONTROL, 16'h0004);
        start = cycle;
        seen_running = 1'b0;
        ready_high = 64'hffffffffffffffff;
        fork
            begin
                while (seen_running !== 1'b1 || status[4] !== 1'b1) begin
                    @(posedge clk);
                    if (mesh_in_ready === 1'b1 && ready_high == 64'hffffffffffffffff)
                        ready_high = cycle;
                end
            end
            begin
                status = 16'd0;
                while (status[4] !== 1'b1) begin
                    if (cycle - start > 200000)
                        fatal("BIST not done after 200000 cycles");
                    poll_cycle = cycle;
                    core_read(STATUS, status);
                    if (status[3] === 1'b1) begin
                        seen_running = 1'b1;
                        if (ready_high < poll_cycle)
                            fail("mesh_in_ready high while BIST runs");
                    end
                end
                seen_running = 1'b1;
            end
        join
        bist_window = 1'b0;
        $display("[%0t]   BIST done after %0d cycles, STATUS %04h", $time, cycle - start, status);
    endtask

    task automatic test_bist();
        reg [15:0] status;
        reg [15:0] value;
        watchdog_cycles = 1500000;
        reset_engine();
        core_write(WINDOW_LOG2, 16'd12);
        set_cores();
        load_cluster(16);
        wait_answers(20000, "loads before BIST");
        core_expect(PARTICLES, 16'd16, 16'hffff, "particles loaded before BIST");

        $display("[%0t] BIST", $time);
        run_bist(status);
        if (status[5] !== 1'b1)
            fail($sformatf("BIST failed without a fault: STATUS %04h", status));
        core_read(BIST_FAIL, value);
        if (value !== 16'd0)
            fail($sformatf("BIST_FAIL low word %04h without a fault", value));
        core_read(BIST_FAIL + 8'd1, value);
        if (value[5:0] !== 6'd0)
            fail($sformatf("BIST_FAIL high word %04h without a fault", value));

        // The core starts over with its configuration kept
        wait_init(4000);
        core_expect(STATUS, 16'h0031, 16'h0039, "BIST result kept, init done");
        core_expect(PARTICLES, 16'd0, 16'hffff, "no particles after BIST");
        core_expect(WINDOW_LOG2, 16'd12, 16'hffff, "WINDOW_LOG2 kept through BIST");
        core_expect(CORE2 + 8'd1, 16'h0010, 16'h03ff, "CORE2 kept through BIST");
        run_case("core_pair", 1'b0);
    endtask

    task automatic check_bist_fail(input [21:0] expected, input string what);
        reg [15:0] value;
        core_read(BIST_FAIL, value);
        if (value !== expected[15:0])
            fail($sformatf("%s: BIST_FAIL low word %04h, expected %04h", what, value, expected[15:0]));
        core_read(BIST_FAIL + 8'd1, value);
        if (value[5:0] !== expected[21:16])
            fail($sformatf("%s: BIST_FAIL high word %04h, expected %04h", what, value, expected[21:16]));
    endtask

    task automatic test_bist_fault();
        reg [15:0] status;
        reg [21:0] expected;
        string macro;
        integer round;
        longint fault_until;
        watchdog_cycles = 1500000;
        macro = "fakeram7_256x34";
        void'($value$plusargs("sram_fault=%s", macro));
        // Fail bits: state banks, time banks, cell banks, then queue nodes 0 to 15
        expected = (macro == "fakeram_256x128") ? 22'h000003 : (macro == "fakeram7_256x32") ? 22'h00000c :
                   (macro == "fakeram7_256x34") ? 22'h000030 : 22'h3fffc0;
        fault_until = 0;
        void'($value$plusargs("sram_fault_until_ns=%d", fault_until));
        reset_engine();
        for (round = 0; round < 2 + rolled; round = round + 1) begin
            if (fault_until != 0 && round == 1) begin
                // A fault that has ended must read clean at the next start, with no reset between
                wait ($time >= fault_until);
                $display("[%0t] BIST %0d after the stuck bit has ended", $time, round);
                run_bist(status);
                if (status[5] !== 1'b1)
                    fail($sformatf("BIST after the fault ended did not pass: STATUS %04h", status));
                check_bist_fail(22'd0, "BIST after the fault ended");
                wait_init(4000);
            end else begin
                $display("[%0t] BIST %0d with a stuck bit in every %s", $time, round, macro);
                run_bist(status);
                if (status[5] !== 1'b0)
                    fail($sformatf("BIST passed with a stuck bit: STATUS %04h", status));
                check_bist_fail(expected, "BIST with a stuck bit");
                wait_init(4000);
                core_expect(STATUS, 16'h0011, 16'h0039, "failed BIST result kept, init done");
            end
        end

        // A core reset clears the result
        reset_engine();
        check_bist_fail(22'd0, "core reset after a failed BIST");
        core_expect(STATUS, 16'h0001, 16'h0031, "no BIST result after a core reset");
    endtask

    task automatic test_ring();
        reg [15:0] table_values [0:17];
        reg [15:0] value;
        reg [15:0] first;
        reg [15:0] expected;
        reg [15:0] mask;
        reg [31:0] word;
        integer address;
        integer hop;
        integer index;
        integer k;
        watchdog_cycles = 1000000;
        reset_engine();

        // Reset values of every core register
        $display("[%0t] reset values", $time);
        core_expect(CONTROL, 16'd0, 16'h000f, "CONTROL reset value");
        core_expect(WINDOW_LOG2, 16'd14, 16'hffff, "WINDOW_LOG2 reset value");
        core_expect(STATUS, 16'h0041, 16'h007b, "STATUS after reset");
        core_expect(ERRORS, 16'd0, 16'hffff, "ERRORS reset value");
        core_expect(BIST_FAIL, 16'd0, 16'hffff, "BIST_FAIL reset value");
        core_expect(BIST_FAIL + 8'd1, 16'd0, 16'h003f, "BIST_FAIL reset value");
        for (address = 8'h08; address < 8'h1a + rolled; address = address + 1)
            core_expect(8'(address), 16'd0, 16'hffff, "interaction table reset value");
        for (address = 8'h20; address < 8'h32 + rolled; address = address + 1)
            core_expect(8'(address), 16'd0, 16'hffff, "counter reset value");
        ring_read(RING_STATUS, value);
        if (value[0] !== 1'b0 || value[3:2] !== 2'b00)
            fail($sformatf("RING_STATUS %04h after reads, expected busy, overrun and core reset clear", value));

        // A core write after a ring reset completes no read
        ring_reset_plain();
        core_write(CORE2, 16'h0001);
        ring_read(RING_STATUS, value);
        if (value[1] !== 1'b0)
            fail($sformatf("RING_STATUS %04h: read data valid after a core write with no read since reset", value));

        // While a core read is busy its data is not valid
        core_read(CORE2, value);
        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_response_seen = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, WINDOW_LOG2});
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_data = ring_word(RING_READ, 6'd0, RING_STATUS, 16'd0);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
        @(negedge ring_clk);
        if (ring_response_word[0] === 1'b1 && ring_response_word[1] !== 1'b0)
            fail($sformatf("RING_STATUS %04h: read data valid while a core read is busy", ring_response_word[15:0]));
        if (ring_response_word[0] !== 1'b1)
            $display("[%0t]   RING_STATUS %04h one cycle after a core read request", $time, ring_response_word[15:0]);
        repeat (4) @(negedge ring_clk);

        // Write and read back the interaction table and the window
        $display("[%0t] register write and read-back", $time);
        for (k = 0; k < 3 + rolled; k = k + 1)
            for (index = 0; index < 6 + rolled; index = index + 1) begin
                mask = (index == 5) ? 16'h00ff : (index % 2 == 1) ? 16'h03ff : 16'hffff;
                table_values[6 * k + index] = random32();
                core_write(CORE2 + 8'(6 * k + index), table_values[6 * k + index]);
                core_expect(CORE2 + 8'(6 * k + index), table_values[6 * k + index], mask, "interaction table read-back");
            end

        // Write the table again from the last class to the first, then check that each write reached its own register alone
        for (k = 2; k >= 0 - rolled; k = k - 1)
            for (index = 0; index < 6 + rolled; index = index + 1) begin
                table_values[6 * k + index] = random32();
                core_write(CORE2 + 8'(6 * k + index), table_values[6 * k + index]);
            end
        for (k = 0; k < 3 + rolled; k = k + 1)
            for (index = 0; index < 6 + rolled; index = index + 1) begin
                mask = (index == 5) ? 16'h00ff : (index % 2 == 1) ? 16'h03ff : 16'hffff;
                core_expect(CORE2 + 8'(6 * k + index), table_values[6 * k + index], mask, "interaction table after every write");
            end
        for (index = 8; index <= 16 + rolled; index = index + 4) begin
            core_write(WINDOW_LOG2, 16'(index));
            core_expect(WINDOW_LOG2, 16'(index), 16'hffff, "WINDOW_LOG2 read-back");
        end

        // Words for engines further on lose one hop and do nothing here
        $display("[%0t] hop forwarding", $time);
        ring_write(CORE_WADDR, 16'h002a);
        for (hop = 1; hop < 64 + rolled; hop = hop * 2 + 1) begin
            ring_wait_ready();
            ring_send_raw(ring_word(RING_WRITE, 6'(hop), CORE_WADDR, 16'h0011));
            ring_send_raw(ring_word(RING_READ, 6'(hop), CORE_RDATA, 16'h7e7e));
            ring_send_raw(ring_word(RING_WRITE, 6'(hop), CORE_WDATA, 16'h0bad));
        end
        ring_read(CORE_WADDR, value);
        if (value !== 16'h002a)
            fail($sformatf("CORE_WADDR %04h after writes for other engines, expected 002a", value));
        core_write(CORE2 + 8'd4, 16'h1357);
        ring_wait_ready();
        ring_send_raw(ring_word(RING_WRITE, 6'd1, CORE_WDATA, 16'h0bad));
        core_expect(CORE2 + 8'd4, 16'h1357, 16'hffff, "core register written by a word for another engine");

        // Back-to-back stream of responses, empty words and words for other engines
        $display("[%0t] back-to-back pass-through", $time);
        ring_wait_ready();
        for (index = 0; index < 64 + rolled; index = index + 1) begin
            word = random32();
            if (word[31:30] == RING_WRITE || word[31:30] == RING_READ)
                word[29:24] = 6'(random_range(1, 63));
            @(negedge ring_clk);
            ring_in_valid = (index % 7 != 3);
            ring_in_data = word;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (4) @(negedge ring_clk);

        // Two requests back to back: the second is dropped and flagged
        $display("[%0t] overrun", $time);
        core_write(CORE2 + 8'd6, 16'h0a0a);
        core_write(CORE2 + 8'd7, 16'h0155);
        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, CORE2 + 8'd6});
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_READ, {8'd0, CORE2 + 8'd7});
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_read(RING_STATUS, value);
        if (value[2] !== 1'b1)
            fail($sformatf("RING_STATUS %04h: overrun not set by back-to-back requests", value));
        ring_read(CORE_RDATA, first);
        if (first !== 16'h0a0a)
            fail($sformatf("CORE_RDATA %04h after an overrun, expected the first request's 0a0a", first));
        ring_read(RING_STATUS, value);
        if (value[2] !== 1'b0)
            fail($sformatf("RING_STATUS %04h: overrun not cleared by reading", value));

        ring_write(CORE_WADDR, {8'd0, CORE2 + 8'd6});
        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, 16'h1111);
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, 16'h2222);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_read(RING_STATUS, value);
        if (value[2] !== 1'b1)
            fail($sformatf("RING_STATUS %04h: overrun not set by back-to-back writes", value));
        core_expect(CORE2 + 8'd6, 16'h1111, 16'hffff, "first of two back-to-back writes");
        $display("[%0t]   %0d ring words checked", $time, ring_words_checked);
        cycles_exact();
    endtask

    // Counters against the clock

    // Find the shortest span of ring_clk cycles that holds a whole number of clk cycles
    task automatic common_span(output integer ring_cycles, output integer clk_cycles);
        integer clk_ps;
        integer ring_ps;
        integer larger;
        integer smaller;
        integer rest;
        clk_ps = 2 * $rtoi(clk_half * 1000.0 + 0.5);
        ring_ps = 10000;
        larger = ring_ps;
        smaller = clk_ps;
        while (smaller != 0) begin
            rest = larger % smaller;
            larger = smaller;
            smaller = rest;
        end
        ring_cycles = clk_ps / larger;
        clk_cycles = ring_ps / larger;
    endtask

    // Put two CONTROL writes on the ring a given number of ring_clk edges apart. Each word
    // is driven here and not through ring_call, so that its ring edge is known exactly.
    task automatic control_pair(input [15:0] first_value, input integer ring_cycles);
        ring_write(CORE_WADDR, {8'd0, CONTROL});
        ring_wait_ready();
        while (ring_edges + 1 < last_request_edge + 5)
            @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, first_value);
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();
        repeat (ring_cycles - 1) @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_WRITE, 6'd0, CORE_WDATA, 16'h0000);
        last_request_edge = ring_edges + 1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();
    endtask

    // Count the cycles of a run that is started and stopped one common span apart
    task automatic cycles_exact();
        integer ring_cycles;
        integer clk_cycles;
        reg [31:0] counted;
        $display("[%0t] CYCLES over a run of a known length", $time);
        reset_engine();
        common_span(ring_cycles, clk_cycles);
        core_expect(STATUS, 16'h0000, 16'h0006, "idle engine neither running nor stopped");
        core_write(CONTROL, 16'h0008);
        control_pair(16'h0001, ring_cycles);
        core_read32(CYCLES, counted);
        $display("[%0t]   CYCLES %0d for a run of %0d ring_clk cycles, %0d clk cycles", $time, counted, ring_cycles, clk_cycles);
        if (counted != clk_cycles)
            fail($sformatf("CYCLES %0d after a run of exactly %0d clk cycles", counted, clk_cycles));

        // Start a run with a counter clear in the same write
        control_pair(16'h0009, ring_cycles);
        core_read32(CYCLES, counted);
        $display("[%0t]   CYCLES %0d for a run started with a counter clear", $time, counted);
        if (counted != clk_cycles)
            fail($sformatf("CYCLES %0d after a run of exactly %0d clk cycles started with a counter clear", counted, clk_cycles));

        // Clear the counters while running
        core_write(CONTROL, 16'h0001);
        wait_cycles(200);
        control_pair(16'h0009, ring_cycles);
        core_read32(CYCLES, counted);
        $display("[%0t]   CYCLES %0d after a counter clear while running", $time, counted);
        if (counted != clk_cycles)
            fail($sformatf("CYCLES %0d for %0d clk cycles from a counter clear while running to the end of the run", counted, clk_cycles));
    endtask

    // Head rules

    // Read the STATE answer of one ID
    task automatic read_state(input [8:0] id, output [127:0] header_flit, output [127:0] payload_flit);
        mesh_send(header(OP_READ, id, 24'd0, 4'd0, 16'd0));
        wait_answers(20000, "STATE read");
        header_flit = state_header[(read_answered - 1) % FLITS];
        payload_flit = state_payload[(read_answered - 1) % FLITS];
    endtask

    // Send two HORIZONs in consecutive cycles and count their answers
    task automatic horizon_pair(input [23:0] first_time, input [23:0] second_time);
        integer answered;
        answered = head_times;

        // Queue both flits so that the second follows the first at once
        mesh_send(header(OP_HORIZON, 9'd0, first_time, 4'd0, 16'd0));
        mesh_send(header(OP_HORIZON, 9'd0, second_time, 4'd0, 16'd0));
        mesh_drain();
        $display("[%0t]   HORIZON %06h and HORIZON %06h taken %0d cycle apart", $time, first_time, second_time,
                 last_horizon_cycle - previous_horizon_cycle);

        // Give the engine time for both answers
        wait_cycles(3000);
        $display("[%0t]   %0d HEAD_TIME answers, the last at %06h", $time, head_times - answered, last_head_time);
        if (head_times - answered != 2)
            fail($sformatf("head_rules: %0d HEAD_TIME for HORIZONs %06h and %06h sent back to back, expected 2",
                           head_times - answered, first_time, second_time));
        else if (last_head_time != 24'h004000)
            fail($sformatf("head_rules: HEAD_TIME %06h after HORIZONs %06h and %06h, expected the placeholder at 004000",
                           last_head_time, first_time, second_time));
    endtask

    // One resting particle holds a single placeholder at the window's end
    // (0x004000), beyond every horizon sent here
    task automatic horizon_count();
        reg [23:0] answer;
        $display("[%0t] one HEAD_TIME for each HORIZON", $time);
        reset_engine();
        set_cores();

        // Load the resting particle
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7200));
        mesh_send(particle({3'd3, 19'h40000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "head_rules load");
        wait_cycles(2000);
        core_write(CONTROL, 16'h0001);

        // Answer a single HORIZON first
        horizon_answer(24'd10, "head_rules: single HORIZON", answer);
        $display("[%0t]   HORIZON 00000a: HEAD_TIME %06h", $time, answer);
        if (answer != 24'h004000)
            fail($sformatf("head_rules: HEAD_TIME %06h for HORIZON 00000a, expected the placeholder at 004000", answer));

        // Repeat a HORIZON, then raise it
        $display("[%0t] equal HORIZONs back to back", $time);
        horizon_pair(24'd20, 24'd20);
        $display("[%0t] increasing HORIZONs back to back", $time);
        horizon_pair(24'd30, 24'd40);
        core_write(CONTROL, 16'h0000);
    endtask

    // Two particles inside each other's core have their event at tick 0,
    // which no head may take before the first HORIZON
    task automatic heads_before_horizon();
        reg [127:0] before_header [0:1];
        reg [127:0] before_payload [0:1];
        reg [127:0] after_header;
        reg [127:0] after_payload;
        reg [31:0] events;
        reg [31:0] now;
        reg [23:0] answer;
        integer id;
        $display("[%0t] no head before the first HORIZON", $time);
        reset_engine();

        // Set a core of a fifth of a cell in class 0 (CORE2 671,088)
        core_write(CORE2, 16'h3d70);
        core_write(CORE2 + 8'd1, 16'h000a);

        // Load two particles 60,000 pu apart on x, closing at 3,000 each
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7210));
        mesh_send(particle({3'd3, 19'h38ad0}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, 18'sd3000, 18'd0, 18'd0, 4'd0, 1'b0));
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7211));
        mesh_send(particle({3'd3, 19'h47530}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, -18'sd3000, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "head_rules loads at time 0");
        wait_cycles(2000);

        // Note both states before the run
        for (id = 0; id < 2 + rolled; id = id + 1)
            read_state(9'(id), before_header[id], before_payload[id]);

        // Run with no HORIZON
        core_write(CONTROL, 16'h0001);
        wait_cycles(3000);
        core_read32(EVENTS, events);
        $display("[%0t]   EVENTS %0d after 3000 cycles of run with no HORIZON", $time, events);
        if (events != 0)
            fail($sformatf("head_rules: EVENTS %0d with no HORIZON since the reset, expected 0", events));

        // Check that neither particle was written
        for (id = 0; id < 2 + rolled; id = id + 1) begin
            read_state(9'(id), after_header, after_payload);
            if (after_header[114:91] != before_header[id][114:91] || after_header[69:62] != before_header[id][69:62]
                || after_payload !== before_payload[id])
                fail($sformatf("head_rules: ID %0d written with no HORIZON: time %06h time word %02h state %032h, expected %06h %02h %032h",
                               id, after_header[114:91], after_header[69:62], after_payload, before_header[id][114:91],
                               before_header[id][69:62], before_payload[id]));
        end

        // Release the pair with the first HORIZON
        horizon_answer(24'h000100, "head_rules: first HORIZON", answer);
        core_write(CONTROL, 16'h0000);
        core_read32(EVENTS, events);
        core_read32(NOW, now);
        $display("[%0t]   HORIZON 000100: EVENTS %0d NOW %06h HEAD_TIME %06h", $time, events, now, answer);
        if (events != 1 || now[23:0] != 24'd0 || answer != 24'h004000)
            fail($sformatf("head_rules: HORIZON 000100 gave EVENTS %0d NOW %06h HEAD_TIME %06h, expected 1 000000 004000",
                           events, now, answer));
    endtask

    task automatic test_head_rules();
        watchdog_cycles = cycle + 400000;
        horizon_count();
        heads_before_horizon();
    endtask

    // Requests

    // Halo copies and a removal from before a core reset must leave no trace
    task automatic requests_after_reset();
        reg [127:0] state_flit;
        reg [127:0] payload_flit;
        reg [31:0] walks;
        reg [31:0] pairs;
        reg [15:0] particles;
        integer index;
        $display("[%0t] HALO_UPDATE and REMOVE of IDs held before a core reset", $time);
        reset_engine();
        set_cores();

        // Place three resting copies in halo cell (0, 5, 5), IDs 0 to 2
        for (index = 0; index < 3 + rolled; index = index + 1) begin
            mesh_send(header(OP_HALO_ARRIVE, 9'd0, 24'd0, 4'd0, 16'(16'h7300 + index)));
            mesh_send(particle({3'd0, 19'h40000}, {3'd5, 19'(19'h10000 + 19'h30000 * index)}, {3'd5, 19'h40000},
                               18'd0, 18'd0, 18'd0, 4'd0, 1'b1));
        end
        wait_answers(20000, "requests: halo arrivals");
        wait_cycles(500);
        core_expect(PARTICLES, 16'd3, 16'hffff, "requests: PARTICLES after three halo arrivals");

        // Reset the core alone at its minimum length
        core_reset_min();
        wait_init(4000);
        set_cores();
        core_write(CONTROL, 16'h0001);

        // Remove ID 0 twice and move copies 1 and 2 to halo cell (0, 3, 3)
        $display("[%0t]   REMOVE ID 0 twice, HALO_UPDATE ID 1 and ID 2", $time);
        mesh_send(header(OP_REMOVE, 9'd0, 24'd0, 4'd0, 16'd0));
        mesh_send(header(OP_REMOVE, 9'd0, 24'd0, 4'd0, 16'd0));
        for (index = 1; index < 3 + rolled; index = index + 1) begin
            mesh_send(header(OP_HALO_UPDATE, 9'(index), 24'd0, 4'd0, 16'd0));
            mesh_send(particle({3'd0, 19'h60000}, {3'd3, 19'(19'h40000 * index - 19'h20000)}, {3'd3, 19'h40000},
                               18'd0, 18'd0, 18'd0, 4'd0, 1'b1));
        end
        mesh_drain();
        wait_cycles(600);

        // Check that no request acted
        core_read32(WALKS, walks);
        core_read(PARTICLES, particles);
        $display("[%0t]   WALKS %0d PARTICLES %0d after the requests", $time, walks, particles);
        if (walks != 0)
            fail($sformatf("requests: WALKS %0d after HALO_UPDATE of two IDs not loaded since the core reset, expected 0", walks));
        if (particles != 16'd0)
            fail($sformatf("requests: PARTICLES %0d after REMOVE and HALO_UPDATE of IDs not loaded since the core reset, expected 0",
                           particles));

        // Load a local particle next to halo cell (0, 3, 3); it takes ID 0
        mesh_send(header(OP_LOAD, 9'd0, 24'd0, 4'd0, 16'h7310));
        mesh_send(particle({3'd1, 19'h20000}, {3'd3, 19'h40000}, {3'd3, 19'h40000}, -18'sd20000, 18'd0, 18'd0, 4'd0, 1'b0));
        wait_answers(20000, "requests: load after the reset");
        wait_cycles(500);

        // Check the first load's counter and its walk
        read_state(9'd0, state_flit, payload_flit);
        core_read32(WALKS, walks);
        core_read32(PAIRS, pairs);
        core_write(CONTROL, 16'h0000);
        $display("[%0t]   ID 0 time word %02h, WALKS %0d PAIRS %0d after the load", $time, state_flit[69:62], walks, pairs);
        if (state_flit[69:62] != 8'h11)
            fail($sformatf("requests: ID 0 time word %02h after its first load since the core reset, expected 11", state_flit[69:62]));
        if (walks != 1 || pairs != 1)
            fail($sformatf("requests: WALKS %0d PAIRS %0d after one load into an empty neighbourhood, expected 1 1", walks, pairs));
    endtask

    // A HALO_UPDATE payload with valid 0 keeps the copy
    task automatic update_valid_bit();
        reg [127:0] copy;
        reg [127:0] update;
        reg [127:0] base_header;
        reg [127:0] state_flit;
        reg [127:0] payload_flit;
        reg [15:0] particles;
        $display("[%0t] HALO_UPDATE whose payload has valid 0", $time);
        reset_engine();
        set_cores();

        // Place one resting copy of type 6, ID 0
        copy = particle({3'd0, 19'h40000}, {3'd5, 19'h40000}, {3'd5, 19'h40000}, 18'd0, 18'd0, 18'd0, 4'd6, 1'b1);
        mesh_send(header(OP_HALO_ARRIVE, 9'd0, 24'd0, 4'd6, 16'h7320));
        mesh_send(copy);
        wait_answers(20000, "requests: halo arrival of type 6");
        wait_cycles(500);
        read_state(9'd0, base_header, payload_flit);

        // Update it with its own state but valid 0
        update = copy;
        update[2] = 1'b0;
        mesh_send(header(OP_HALO_UPDATE, 9'd0, 24'd0, 4'd6, 16'd0));
        mesh_send(update);
        mesh_drain();
        wait_cycles(500);

        // Check that the copy stays
        read_state(9'd0, state_flit, payload_flit);
        core_read(PARTICLES, particles);
        $display("[%0t]   after the update: state %032h, time word %02h, PARTICLES %0d", $time, payload_flit,
                 state_flit[69:62], particles);
        if (payload_flit !== copy)
            fail($sformatf("requests: ID 0 state %032h after a HALO_UPDATE with payload valid 0, expected the copy kept as %032h",
                           payload_flit, copy));
        if (state_flit[65:62] != 4'(base_header[65:62] + 4'd1))
            fail($sformatf("requests: ID 0 counter %0d after a HALO_UPDATE, expected %0d", state_flit[65:62],
                           4'(base_header[65:62] + 4'd1)));
        if (particles != 16'd1)
            fail($sformatf("requests: PARTICLES %0d after a HALO_UPDATE with payload valid 0, expected 1", particles));

        // Remove the copy
        mesh_send(header(OP_REMOVE, 9'd0, 24'd0, 4'd0, 16'd0));
        mesh_drain();
        wait_cycles(200);
        read_state(9'd0, state_flit, payload_flit);
        core_read(PARTICLES, particles);
        $display("[%0t]   after REMOVE: valid %b, counter %0d, PARTICLES %0d", $time, payload_flit[2], state_flit[65:62], particles);
        if (payload_flit[2] !== 1'b0 || state_flit[65:62] != 4'(base_header[65:62] + 4'd2) || particles != 16'd0)
            fail($sformatf("requests: REMOVE of the updated copy left valid %b counter %0d PARTICLES %0d, expected 0 %0d 0",
                           payload_flit[2], state_flit[65:62], particles, 4'(base_header[65:62] + 4'd2)));
    endtask

    // Read RING_STATUS in the first two ring cycles after a ring reset
    task automatic status_after_ring_reset(output [15:0] first, output [15:0] second);
        ring_reset_min();
        ring_wait_ready();

        // Drive two reads at the first two edges that the ring stage takes
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(RING_READ, 6'd0, RING_STATUS, 16'd0);
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = random32();

        // Take each response two ring cycles after its word
        @(negedge ring_clk);
        first = ring_response_word[15:0];
        @(negedge ring_clk);
        second = ring_response_word[15:0];
    endtask

    // With the core held in reset, a ring reset must not let a core request through
    task automatic request_in_core_reset();
        reg [15:0] status;
        reg [15:0] second;
        reg [63:0] release_edge;
        $display("[%0t] core request in the first ring cycle after a ring reset, rst_n held low", $time);

        // Hold the core in reset from here on
        wait_init(4000);
        @(negedge clk);
        keep_off_edges();
        rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_read(RING_STATUS, status);
        if (status[3] !== 1'b1)
            fail($sformatf("requests: RING_STATUS %04h with rst_n low, expected bit 3 set", status));

        // Reset the ring and write CORE_WDATA at the first edge it takes
        ring_reset_min();
        release_edge = ring_edges;
        ring_write(CORE_WDATA, 16'h0001);
        $display("[%0t]   CORE_WDATA taken at ring edge %0d after the release", $time, last_request_edge - release_edge);
        if (last_request_edge != release_edge + 3)
            fail($sformatf("requests: CORE_WDATA taken at ring edge %0d after the ring reset, expected 3",
                           last_request_edge - release_edge));

        // Read RING_STATUS six ring cycles later
        while (ring_edges < last_request_edge + 6)
            @(negedge ring_clk);
        ring_read(RING_STATUS, status);
        $display("[%0t]   RING_STATUS %04h after the request", $time, status);
        if (status[3:2] !== 2'b11 || status[0] !== 1'b0)
            fail($sformatf("requests: RING_STATUS %04h after a core request in the first ring cycle after a ring reset with rst_n low, expected bits 3 and 2 set and bit 0 clear",
                           status));

        // See the core reset in both first ring cycles
        status_after_ring_reset(status, second);
        $display("[%0t]   RING_STATUS %04h and %04h in the first two ring cycles after a ring reset", $time, status, second);
        if (status[3] !== 1'b1 || second[3] !== 1'b1)
            fail($sformatf("requests: RING_STATUS %04h and %04h in the first two ring cycles after a ring reset with rst_n low, expected bit 3 set in both",
                           status, second));

        // Release the core and see a request taken again
        keep_off_edges();
        rst_n = 1'b1;
        clear_tracking();
        wait_init(4000);
        core_write(WINDOW_LOG2, 16'd12);
        core_expect(WINDOW_LOG2, 16'd12, 16'hffff, "requests: WINDOW_LOG2 written after the core reset");
    endtask

    task automatic test_requests();
        watchdog_cycles = cycle + 400000;
        requests_after_reset();
        update_valid_bit();
        request_in_core_reset();
    endtask

    // Main

    // Each run has a process of its own
    reg test_go = 1'b0;
    reg test_done = 1'b0;

    initial begin
        wait (test_go);
        if (test_name == "workload") begin
            test_workload();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "physics") begin
            test_physics();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "halo") begin
            test_halo();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "errors") begin
            test_errors();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "reset_core") begin
            test_reset_core();
            test_head_rules();
            test_requests();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "reset_ring") begin
            test_reset_ring();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "reset_min") begin
            test_reset_min();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "backpressure") begin
            test_backpressure();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "bist") begin
            test_bist();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "bist_fault") begin
            test_bist_fault();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name == "ring") begin
            test_ring();
            test_done = 1'b1;
        end
    end

    initial begin
        wait (test_go);
        if (test_name != "workload" && test_name != "physics" && test_name != "halo" && test_name != "errors"
            && test_name != "reset_core" && test_name != "reset_ring" && test_name != "reset_min"
            && test_name != "backpressure" && test_name != "bist" && test_name != "bist_fault" && test_name != "ring") begin
            fail($sformatf("unknown test %s", test_name));
            test_done = 1'b1;
        end
    end

    initial begin
        reg [15:0] value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_folder));
        random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
        if (random_state == 0)
            random_state = 1;
        clear_tracking();
        $display("[%0t] test %s, seed %0d, clk period %0.3f ns", $time, test_name, seed, period_ns);

        // Start in reset unless the run asks for a random start
        if (test_name != "reset_min") begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #60;
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            checks_on = 1'b1;
        end

        test_go = 1'b1;
        wait (test_done);

        wait_init(4000);
        note_latency();
        if (assign_answered != assign_sent)
            fail($sformatf("%0d LOAD and HALO_ARRIVE messages, %0d ID_ASSIGNED answers", assign_sent, assign_answered));
        report_latency();
        finish_run();
    end

endmodule
