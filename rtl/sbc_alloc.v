module sbc_alloc (
    input              div2_root,
    input              scan_en,
    input              div2_reset,
    input              div4_launch_div2,

    input              scale_done,
    input      [15:0]  scale_frame,
    input      [31:0]  scale_mask,
    input      [1:0]   scale_class,
    input              scale_overrun,
    input              scale_bank,
    input      [191:0] scale_factors,

    input              token_request,
    input      [15:0]  token_request_frame,
    output reg         token_response,
    output reg [15:0]  token_frame,
    output reg [31:0]  token_mask,
    output reg [1:0]   token_class,

    input              cfg_req,
    input      [12:0]  cfg_budget,
    input      [8:0]   cfg_target,
    input      [2:0]   cfg_gain,
    input      [23:0]  cfg_bias,
    input              cfg_active_set,
    output reg         cfg_ack,

    input              map_req,
    input              map_write,
    input      [7:0]   map_addr,
    input      [33:0]  map_wdata,
    output reg         map_ack,
    output reg [33:0]  map_rdata,

    output             status_req,
    output     [15:0]  status_frames,
    output     [15:0]  status_dropped,
    output     [15:0]  status_overruns,
    output     [8:0]   status_fill,
    output             status_active_set,
    output     [2:0]   status_events,
    input              status_ack,

    output reg         config_valid,
    output reg         config_active_set,
    input      [15:0]  overrun_count,
    input              active_set,

    input      [8:0]   buffer_fill,
    input      [15:0]  frames_written,
    input      [15:0]  frames_dropped,

    output             frame_toggle,
    output     [15:0]  frame_number,
    output     [15:0]  frame_length,
    output     [31:0]  frame_mask,
    output     [1:0]   frame_class,
    output     [5:0]   frame_bands,
    output     [6:0]   frame_threshold,
    output     [12:0]  frame_pool,
    output             frame_overrun,
    output     [319:0] side_words,
    output     [3:0]   side_count,
    output     [7:0]   code_count,

    output             quant_start,
    output             quant_bank,
    output     [127:0] quant_alloc,
    output     [191:0] quant_factors
);

    // configuration handshake
    wire        cfg_req_synced;
    reg         cfg_req_seen;
    reg  [12:0] budget;
    reg  [8:0]  target;
    reg  [2:0]  gain;
    reg  [23:0] bias;

    sbc_sync #(.WIDTH(1)) u_cfg_sync (
        .clk   (div2_root),
        .clear (div2_reset),
        .d     (cfg_req),
        .q     (cfg_req_synced)
    );

    always @(posedge div2_root) begin
        if (div2_reset) begin
            cfg_req_seen <= 1'b0;
            cfg_ack <= 1'b0;
            config_valid <= 1'b0;
            config_active_set <= 1'b0;
            budget <= 13'd2048;
            target <= 9'd0;
            gain <= 3'd0;
            bias <= 24'd0;
        end else begin
            cfg_req_seen <= cfg_req_synced;
            if (cfg_req_synced && !cfg_req_seen) begin
                budget <= cfg_budget;
                target <= cfg_target;
                gain <= cfg_gain;
                bias <= cfg_bias;
                cfg_ack <= 1'b1;
                config_valid <= 1'b1;
                // take the active set from the first configuration after a reset only,
                // because the core restores it once, before its first pair
                if (!config_valid) begin
                    config_active_set <= cfg_active_set;
                end
            end else if (!cfg_req_synced) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // map token requests from the core
    reg        token_request_sample;
    reg [15:0] token_request_frame_sample;
    reg        token_seen;
    reg        token_reading;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            token_request_sample <= 1'b0;
        end else begin
            token_request_sample <= token_request;
        end
        token_request_frame_sample <= token_request_frame;
    end

    wire token_go = token_request_sample != token_seen;

    // map handshake, a cycle behind any token read
    wire        map_req_synced;
    reg         map_req_seen;
    reg         map_pending;
    reg         map_reading;
    reg         map_finishing;
    wire        map_go = map_pending & map_req_synced & ~token_go;
    wire [33:0] map_read_data;

    // the map handshake runs through a core reset, so that a write made as
    // the reset asserts is still acknowledged
    sbc_sync #(.WIDTH(1)) u_map_sync (
        .clk   (div2_root),
        .clear (1'b0),
        .d     (map_req),
        .q     (map_req_synced)
    );

    sbc_ram_1p256x34 u_map_ram (
        .test_enable  (scan_en),
        .clk        (div2_root),
        .enable     (token_go | map_go),
        .write      (map_go & map_write),
        .addr       (token_go ? token_request_frame_sample[7:0] : map_addr),
        .write_data (map_wdata),
        .read_data  (map_read_data)
    );

    always @(posedge div2_root) begin
        if (div2_reset) begin
            token_seen <= 1'b0;
            token_reading <= 1'b0;
            token_response <= 1'b0;
            map_req_seen <= 1'b0;
            map_pending <= 1'b0;
            map_reading <= 1'b0;
            map_finishing <= 1'b0;
        end else begin
            token_reading <= token_go;
            if (token_go) begin
                token_seen <= token_request_sample;
            end
            if (token_reading) begin
                token_response <= token_seen;
            end

            map_req_seen <= map_req_synced;
            map_finishing <= map_go;
            map_reading <= map_go & ~map_write;
            if (map_req_synced && !map_req_seen) begin
                map_pending <= 1'b1;
            end else if (map_go || !map_req_synced) begin
                map_pending <= 1'b0;
            end
        end
        if (!map_req_synced)
            map_ack <= 1'b0;
        else if (map_finishing || (map_go && map_write))
            map_ack <= 1'b1;
        if (token_reading) begin
            token_frame <= token_request_frame_sample;
            token_mask <= map_read_data[31:0];
            token_class <= map_read_data[33:32];
        end
        if (map_reading) begin
            map_rdata <= map_read_data;
        end
    end

    sbc_alloc_frame u_frame (
        .div2_root        (div2_root),
        .div2_reset       (div2_reset),
        .div4_launch_div2 (div4_launch_div2),
        .scale_done       (scale_done),
        .scale_frame      (scale_frame),
        .scale_mask       (scale_mask),
        .scale_class      (scale_class),
        .scale_overrun    (scale_overrun),
        .scale_bank       (scale_bank),
        .scale_factors    (scale_factors),
        .budget           (budget),
        .target           (target),
        .gain             (gain),
        .bias             (bias),
        .buffer_fill      (buffer_fill),
        .frame_toggle     (frame_toggle),
        .frame_number     (frame_number),
        .frame_length     (frame_length),
        .frame_mask       (frame_mask),
        .frame_class      (frame_class),
        .frame_bands      (frame_bands),
        .frame_threshold  (frame_threshold),
        .frame_pool       (frame_pool),
        .frame_overrun    (frame_overrun),
        .side_words       (side_words),
        .side_count       (side_count),
        .code_count       (code_count),
        .quant_start      (quant_start),
        .quant_bank       (quant_bank),
        .quant_alloc      (quant_alloc),
        .quant_factors    (quant_factors)
    );

    sbc_alloc_status u_status (
        .div2_root         (div2_root),
        .div2_reset        (div2_reset),
        .config_valid      (config_valid),
        .config_active_set (config_active_set),
        .frames_written    (frames_written),
        .frames_dropped    (frames_dropped),
        .buffer_fill       (buffer_fill),
        .overrun_count     (overrun_count),
        .active_set        (active_set),
        .status_req        (status_req),
        .status_frames     (status_frames),
        .status_dropped    (status_dropped),
        .status_overruns   (status_overruns),
        .status_fill       (status_fill),
        .status_active_set (status_active_set),
        .status_events     (status_events),
        .status_ack        (status_ack)
    );

endmodule
