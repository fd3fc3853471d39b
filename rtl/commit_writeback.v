// Time word write-back rule

module commit_writeback (
    input  wire [31:0] old_time,
    input  wire [23:0] event_time,
    input  wire [4:0]  window_log2,
    output wire [31:0] new_time,
    output wire [3:0]  epoch_count,
    output wire        alias_error
);

    // Same epoch when the times agree above the window bits
    wire [23:0] time_change;
    wire [23:0] epoch_change;
    wire        same_epoch;

    assign time_change  = event_time ^ old_time[31:8];
    assign epoch_change = time_change >> window_log2;
    assign same_epoch   = (epoch_change == 24'd0);

    // Count write-backs in the epoch, saturating at 15
    wire [4:0] count_raw;

    assign count_raw   = same_epoch ? ({1'b0, old_time[7:4]} + 5'd1) : 5'd1;
    assign epoch_count = count_raw[4] ? 4'd15 : count_raw[3:0];
    assign alias_error = (count_raw >= 5'd8);

    assign new_time = {event_time, epoch_count, old_time[3:0] + 4'd1};

endmodule
