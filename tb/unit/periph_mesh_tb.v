// Mesh port testbench

`timescale 1ns/1ps

module periph_mesh_tb;

    reg clk;
    reg reset;
    reg soft_clear;
    reg block;

    initial clk = 1'b0;
    always #0.5555 clk = ~clk;

    reg          mesh_in_valid;
    wire         mesh_in_ready;
    reg  [127:0] mesh_in_data;
    wire         mesh_out_valid;
    reg          mesh_out_ready;
    wire [127:0] mesh_out_data;

    wire         req_valid;
    reg          req_ready;
    wire [3:0]   req_op;
    wire [8:0]   req_id;
    wire [23:0]  req_time;
    wire [3:0]   req_type;
    wire [15:0]  req_tag;
    wire [127:0] req_state;
    wire [23:0]  horizon;
    wire         horizon_taken;

    reg          msg_valid;
    wire         msg_ready;
    reg  [3:0]   msg_op;
    reg  [8:0]   msg_id;
    reg  [23:0]  msg_time;
    reg  [3:0]   msg_type;
    reg  [15:0]  msg_tag;
    reg          msg_refused;
    reg  [7:0]   msg_counters;
    reg  [127:0] msg_state;

    mesh_port u_dut (
        .clk (clk), .reset (reset), .soft_clear (soft_clear), .block (block),
        .mesh_in_valid (mesh_in_valid), .mesh_in_ready (mesh_in_ready), .mesh_in_data (mesh_in_data),
        .mesh_out_valid (mesh_out_valid), .mesh_out_ready (mesh_out_ready), .mesh_out_data (mesh_out_data),
        .req_valid (req_valid), .req_ready (req_ready), .req_op (req_op), .req_id (req_id),
        .req_time (req_time), .req_type (req_type), .req_tag (req_tag), .req_state (req_state),
        .horizon (horizon), .horizon_taken (horizon_taken), .horizon_room (1'b1),
        .msg_valid (msg_valid), .msg_ready (msg_ready), .msg_op (msg_op), .msg_id (msg_id),
        .msg_time (msg_time), .msg_type (msg_type), .msg_tag (msg_tag), .msg_refused (msg_refused),
        .msg_counters (msg_counters), .msg_state (msg_state)
    );

    integer errors;
    integer seed;
    reg     mesh_in_ready_seen;
    reg     msg_taken;

    task check;
        input [255:0] label;
        input         ok;
        begin
            if (!ok) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // Inbound flits and the requests they must make
    reg [127:0] in_flits [0:1023];
    integer     in_count;
    integer     in_sent;
    reg [184:0] expected_requests [0:511];
    integer     expected_count;
    integer     request_count;
    reg [23:0]  expected_horizon;
    integer     horizons_sent;
    integer     horizons_taken;
    integer     in_gap_percent;

    function [127:0] header;
        input [3:0]  op;
        input [8:0]  id;
        input [23:0] time_value;
        input [3:0]  type_value;
        input [15:0] tag;
        begin
            header = {op, id, time_value, type_value, tag, 1'b0, 8'd0, 62'd0};
        end
    endfunction

    task add_message;
        input [3:0]   op;
        input [8:0]   id;
        input [23:0]  time_value;
        input [3:0]   type_value;
        input [15:0]  tag;
        input [127:0] payload;
        begin
            in_flits[in_count] = header(op, id, time_value, type_value, tag);
            in_count = in_count + 1;
            if (op >= 4'd1 && op <= 4'd3) begin
                in_flits[in_count] = payload;
                in_count = in_count + 1;
                expected_requests[expected_count] = {op, id, time_value, type_value, tag, payload};
                expected_count = expected_count + 1;
            end else if (op == 4'd4 || op == 4'd6) begin
                expected_requests[expected_count] = {op, id, time_value, type_value, tag, 128'd0};
                expected_count = expected_count + 1;
            end else if (op == 4'd5) begin
                expected_horizon = time_value;
                horizons_sent = horizons_sent + 1;
            end
        end
    endtask

    task add_random_message;
        reg [3:0] op;
        begin
            op = $random(seed);
            add_message(op, $random(seed), $random(seed), $random(seed), $random(seed),
                        {$random(seed), $random(seed), $random(seed), $random(seed)});
        end
    endtask

    // Drive inbound flits, holding each until it is taken
    always @(negedge clk) begin
        if (reset || soft_clear) begin
            mesh_in_valid <= 1'b0;
        end else if (!mesh_in_valid || mesh_in_ready_seen) begin
            if (in_sent < in_count && ($random(seed) % 100 + 100) % 100 >= in_gap_percent) begin
                mesh_in_valid <= 1'b1;
                mesh_in_data  <= in_flits[in_sent];
            end else begin
                mesh_in_valid <= 1'b0;
                mesh_in_data  <= {128{1'bx}};
            end
        end
    end


    always @(posedge clk) begin
        mesh_in_ready_seen <= 1'b0;
        if (mesh_in_valid && mesh_in_ready) begin
            in_sent <= in_sent + 1;
            mesh_in_ready_seen <= 1'b1;
        end
    end

    // Count the flags of taken HORIZON flits, one cycle each
    always @(posedge clk) begin
        if (reset || soft_clear) begin
            check("horizon flag in reset", horizon_taken !== 1'b1);
        end else if (horizon_taken === 1'b1) begin
            horizons_taken = horizons_taken + 1;
        end
    end

    // Check requests in order and held while waiting
    reg         request_waiting;
    reg [184:0] waiting_request;
    integer     req_ready_percent;

    always @(posedge clk) begin
        if (reset || soft_clear) begin
            request_waiting <= 1'b0;
        end else if (req_valid) begin
            if (request_waiting)
                check("request held", waiting_request === {req_op, req_id, req_time, req_type, req_tag, req_state});
            request_waiting <= ~req_ready;
            waiting_request <= {req_op, req_id, req_time, req_type, req_tag, req_state};
            if (req_ready) begin
                if (request_count >= expected_count) begin
                    check("unexpected request", 1'b0);
                end else begin
                    if (expected_requests[request_count] !== {req_op, req_id, req_time, req_type, req_tag, req_state})
                        $display("  request %0d op %0d id %0d", request_count, req_op, req_id);
                    check("request fields", expected_requests[request_count] === {req_op, req_id, req_time, req_type, req_tag, req_state});
                end
                request_count <= request_count + 1;
            end
        end else begin
            check("request dropped while waiting", !request_waiting);
        end
    end

    always @(negedge clk) begin
        req_ready <= ($random(seed) % 100 + 100) % 100 < req_ready_percent;
    end

    // Outbound messages and the flits they must make
    reg [127:0] out_flits [0:1023];
    integer     out_expected;
    integer     out_received;
    integer     msg_total;
    integer     msg_sent;
    integer     out_ready_percent;
    integer     msg_gap_percent;

    always @(negedge clk) begin
        if (reset || soft_clear) begin
            msg_valid <= 1'b0;
        end else if ((!msg_valid || msg_taken) && msg_sent < msg_total && ($random(seed) % 100 + 100) % 100 >= msg_gap_percent) begin
            msg_valid    <= 1'b1;
            msg_op       <= $random(seed) % 6;
            msg_id       <= $random(seed);
            msg_time     <= $random(seed);
            msg_type     <= $random(seed);
            msg_tag      <= $random(seed);
            msg_refused  <= $random(seed);
            msg_counters <= $random(seed);
            msg_state    <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        end else if (msg_taken) begin
            msg_valid <= 1'b0;
        end
    end


    always @(posedge clk) begin
        msg_taken <= 1'b0;
        if (msg_valid && msg_ready) begin
            msg_taken <= 1'b1;
            msg_sent <= msg_sent + 1;
            out_flits[out_expected] = {msg_op, msg_id, msg_time, msg_type, msg_tag, msg_refused, msg_counters, 62'd0};
            out_expected = out_expected + 1;
            if (msg_op >= 4'd2 && msg_op <= 4'd4) begin
                out_flits[out_expected] = msg_state;
                out_expected = out_expected + 1;
            end
        end
    end

    always @(negedge clk) begin
        mesh_out_ready <= ($random(seed) % 100 + 100) % 100 < out_ready_percent;
    end

    reg         out_waiting;
    reg [127:0] out_waiting_data;

    always @(posedge clk) begin
        if (reset || soft_clear) begin
            out_waiting <= 1'b0;
        end else begin
            if (out_waiting)
                check("outbound flit held", mesh_out_valid && mesh_out_data === out_waiting_data);
            out_waiting      <= mesh_out_valid & ~mesh_out_ready;
            out_waiting_data <= mesh_out_data;
            if (mesh_out_valid && mesh_out_ready) begin
                check("outbound flit", out_received < out_expected && out_flits[out_received] === mesh_out_data);
                out_received = out_received + 1;
            end
        end
    end

    // Clear the scoreboards
    task restart;
        begin
            in_count = 0;
            in_sent = 0;
            expected_count = 0;
            request_count = 0;
            out_expected = 0;
            out_received = 0;
            msg_total = 0;
            msg_sent = 0;
            horizons_sent = 0;
            horizons_taken = 0;
        end
    endtask

    integer i;
    integer cycles;

    initial begin
        errors = 0;
        seed = 1;
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        restart;
        expected_horizon = 24'd0;
        in_gap_percent = 0;
        req_ready_percent = 100;
        out_ready_percent = 100;
        msg_gap_percent = 50;
        block = 1'b0;
        soft_clear = 1'b0;
        msg_valid = 1'b0;
        mesh_in_valid = 1'b0;
        mesh_in_ready_seen = 1'b0;
        msg_taken = 1'b0;

        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        check("ready low in reset", mesh_in_ready === 1'b0 && msg_ready === 1'b0 && mesh_out_valid === 1'b0 && req_valid === 1'b0);
        check("horizon reset", horizon === 24'd0);
        @(negedge clk);
        check("ready after reset", mesh_in_ready === 1'b1 && msg_ready === 1'b1);

        // Pass one message of each kind with no back-pressure
        $display("directed messages");
        add_message(4'd1, 9'd17, 24'h000100, 4'd3, 16'hbeef, {4{32'h01234567}});
        add_message(4'd4, 9'd18, 24'h000200, 4'd0, 16'h0001, 128'd0);
        add_message(4'd0, 9'd19, 24'h000300, 4'd0, 16'h0002, 128'd0);
        add_message(4'd6, 9'd20, 24'h000400, 4'd0, 16'h0003, 128'd0);
        add_message(4'd5, 9'd0, 24'h000500, 4'd0, 16'h0004, 128'd0);
        add_message(4'd2, 9'd21, 24'h000600, 4'd1, 16'h0005, {4{32'h89abcdef}});
        add_message(4'd9, 9'd22, 24'h000700, 4'd0, 16'h0006, 128'd0);
        add_message(4'd3, 9'd23, 24'h000800, 4'd2, 16'h0007, {4{32'hfedcba98}});
        repeat (30) @(negedge clk);
        check("directed requests", request_count == expected_count && in_sent == in_count);
        check("directed horizon", horizon === 24'h000500);

        // Let a horizon pass a waiting halo update, then hold the next message
        $display("horizon passes a waiting request");
        req_ready_percent = 0;
        add_message(4'd3, 9'd40, 24'h001000, 4'd0, 16'h0010, {4{32'h11112222}});
        add_message(4'd5, 9'd0, 24'h001234, 4'd0, 16'h0011, 128'd0);
        add_message(4'd4, 9'd41, 24'h001300, 4'd0, 16'h0012, 128'd0);
        add_message(4'd5, 9'd0, 24'h001400, 4'd0, 16'h0013, 128'd0);
        repeat (20) @(negedge clk);
        check("update waits", req_valid === 1'b1 && req_op === 4'd3 && req_id === 9'd40);
        check("first horizon passed", horizon === 24'h001234);
        check("remove held behind update", request_count == expected_count - 2);
        check("second horizon behind remove", in_sent == in_count);
        req_ready_percent = 100;
        repeat (20) @(negedge clk);
        check("held messages done", request_count == expected_count && in_sent == in_count);
        check("second horizon", horizon === 24'h001400);

        // Flag a HORIZON that repeats the last time
        $display("repeated horizon");
        add_message(4'd5, 9'd0, 24'h001400, 4'd0, 16'h0014, 128'd0);
        repeat (10) @(negedge clk);
        check("repeated horizon", horizon === 24'h001400 && in_sent == in_count);
        check("horizon flags", horizons_taken == horizons_sent && horizons_sent == 4);

        // Stop acceptance while blocked
        $display("block");
        block = 1'b1;
        add_message(4'd4, 9'd50, 24'h002000, 4'd0, 16'h0020, 128'd0);
        repeat (10) @(negedge clk);
        check("blocked", mesh_in_ready === 1'b0 && in_sent == in_count - 1);
        block = 1'b0;
        repeat (10) @(negedge clk);
        check("unblocked", request_count == expected_count && in_sent == in_count);

        // Random traffic both ways with back-pressure
        $display("random traffic");
        in_gap_percent = 30;
        req_ready_percent = 40;
        out_ready_percent = 50;
        msg_total = 400;
        for (i = 0; i < 400; i = i + 1)
            add_random_message;
        cycles = 0;
        while ((request_count < expected_count || in_sent < in_count || out_received < out_expected || msg_sent < msg_total) && cycles < 20000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        check("random traffic complete", cycles < 20000);
        check("random horizon", horizon === expected_horizon);
        check("random horizon flags", horizons_taken == horizons_sent);
        $display("  %0d requests, %0d outbound flits in %0d cycles", request_count, out_received, cycles);

        // Full rate with no back-pressure
        $display("full rate");
        in_gap_percent = 0;
        req_ready_percent = 100;
        out_ready_percent = 100;
        msg_gap_percent = 0;
        for (i = 0; i < 100; i = i + 1)
            add_message(4'd4, i, i, 4'd0, i, 128'd0);
        cycles = 0;
        while (request_count < expected_count && cycles < 20000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        $display("  100 one-flit requests in %0d cycles", cycles);
        check("inbound at full rate", cycles < 110);
        msg_total = msg_total + 100;
        cycles = 0;
        while ((out_received < out_expected || msg_sent < msg_total) && cycles < 20000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        $display("  100 messages, %0d outbound flits in all, in %0d cycles", out_received, cycles);
        check("outbound at full rate", cycles < 200);

        // Soft clear returns to the reset state
        $display("soft clear");
        @(negedge clk);
        soft_clear = 1'b1;
        @(negedge clk);
        soft_clear = 1'b0;
        check("soft clear", horizon === 24'd0 && req_valid === 1'b0 && mesh_out_valid === 1'b0 && mesh_in_ready === 1'b0);

        if (errors == 0)
            $display("PASS periph_mesh_tb");
        else
            $display("FAIL periph_mesh_tb: %0d errors", errors);
        $finish;
    end

endmodule
