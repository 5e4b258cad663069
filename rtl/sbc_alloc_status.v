module sbc_alloc_status (
    input             div2_root,
    input             div2_reset,

    input             config_valid,
    input             config_active_set,
    input      [15:0] frames_written,
    input      [15:0] frames_dropped,
    input      [8:0]  buffer_fill,
    input      [15:0] overrun_count,
    input             active_set,

    output reg        status_req,
    output reg [15:0] status_frames,
    output reg [15:0] status_dropped,
    output reg [15:0] status_overruns,
    output reg [8:0]  status_fill,
    output reg        status_active_set,
    output reg [2:0]  status_events,
    input             status_ack
);

    // held values from the packer and the core
    reg [15:0] written_sample;
    reg [15:0] dropped_sample;
    reg [8:0]  fill_sample;
    reg [15:0] overrun_sample;
    reg        active_sample;
    reg [15:0] dropped_previous;
    reg [15:0] overrun_previous;
    reg        active_previous;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            written_sample <= 16'd0;
            dropped_sample <= 16'd0;
            fill_sample <= 9'd0;
            overrun_sample <= 16'd0;
            active_sample <= 1'b0;
            dropped_previous <= 16'd0;
            overrun_previous <= 16'd0;
            active_previous <= 1'b0;
        end else begin
            written_sample <= frames_written;
            dropped_sample <= frames_dropped;
            fill_sample <= buffer_fill;
            overrun_sample <= overrun_count;
            active_sample <= active_set;
            dropped_previous <= dropped_sample;
            overrun_previous <= overrun_sample;
            active_previous <= active_sample;
        end
    end

    // count swaps only once the active set matches the configuration, because
    // the restore after a reset is not a swap
    reg swap_armed;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            swap_armed <= 1'b0;
        end else if (config_valid && active_sample == config_active_set) begin
            swap_armed <= 1'b1;
        end
    end

    // drop, overrun and swap done, from bit 0
    wire [2:0] events_now = {swap_armed && active_sample != active_previous,
                             overrun_sample != overrun_previous,
                             dropped_sample != dropped_previous};
    reg  [2:0] events_pending;

    // wait after a reset until the acknowledge synchronizer shows the far end
    wire       ack_synced;
    reg  [1:0] settle;
    wire       load = settle == 2'd3 && !status_req && !ack_synced;

    sbc_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (div2_root),
        .clear (div2_reset),
        .d     (status_ack),
        .q     (ack_synced)
    );

    always @(posedge div2_root) begin
        if (div2_reset) begin
            settle <= 2'd0;
            status_req <= 1'b0;
            events_pending <= 3'd0;
        end else begin
            if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
            if (load) begin
                status_req <= 1'b1;
                events_pending <= 3'd0;
            end else begin
                events_pending <= events_pending | events_now;
                if (status_req && ack_synced) begin
                    status_req <= 1'b0;
                end
            end
        end
        if (load) begin
            status_frames <= written_sample;
            status_dropped <= dropped_sample;
            status_overruns <= overrun_sample;
            status_fill <= fill_sample;
            status_active_set <= active_sample;
            status_events <= events_pending | events_now;
        end
    end

endmodule
