// Insert FIFO of the running minimum

module min_fifo (
    input  wire        clk,
    input  wire        reset,
    input  wire        spec_squash,
    input  wire        spec_confirm,

    input  wire        push,
    input  wire        push_tag,
    input  wire [45:0] push_entry,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [45:0] out_entry
);

    reg [45:0] entry [0:3];
    reg [3:0]  live;
    reg [3:0]  tag;
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  count;

    // Hold a tagged head, and everything behind it, until confirm
    wire head_present;
    wire head_live;
    wire head_tag;
    wire pop;

    assign head_present = count != 3'd0;
    assign head_live    = live[read_pointer];
    assign head_tag     = tag[read_pointer];
    assign out_valid    = head_present & head_live & ~head_tag;
    assign out_entry    = entry[read_pointer];

    // Pop a delivered head, and a head removed by squash without delay
    assign pop = head_present & (~head_live | (~head_tag & out_ready));

    // Drop a push that finds the FIFO full; the commit unit keeps the walks in flight below the depth
    wire write;

    assign write = push & (count != 3'd4);

    integer k;

    always @(posedge clk) begin
        if (reset) begin
            live <= 4'b0;
            tag <= 4'b0;
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (spec_squash && tag[k])
                    live[k] <= 1'b0;
                if (spec_confirm)
                    tag[k] <= 1'b0;
            end
            if (write) begin
                live[write_pointer] <= 1'b1;
                tag[write_pointer] <= push_tag;
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (write && !pop)
                count <= count + 3'd1;
            else if (pop && !write)
                count <= count - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (write)
            entry[write_pointer] <= push_entry;
    end

endmodule
