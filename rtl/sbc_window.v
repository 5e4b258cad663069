module sbc_window (
    input              core_root,
    input              scan_en,
    input              window_clk,
    input              core_reset,
    input              div2_launch,

    input              config_valid,
    input              config_active_set,

    output reg         token_request,
    output reg  [15:0] token_request_frame,
    input              token_response,
    input       [15:0] token_frame,
    input       [31:0] token_mask,
    input        [1:0] token_class,

    input              coef_req,
    input              coef_write,
    input        [6:0] coef_addr,
    input       [63:0] coef_wdata,
    output reg         coef_ack,
    output reg  [63:0] coef_rdata,
    input              swap_req,
    output reg         swap_ack,

    output reg  [15:0] overrun_count,
    output reg         active_set,
    output reg         window_enable,
    output reg         transform_enable,

    input              samples_ready,
    input              backlog_overrun,
    output reg         pair_start,

    output reg         history_read_enable,
    output reg   [6:0] history_read_address0,
    output reg   [6:0] history_read_address1,
    output reg         history_read_zero0,
    output reg         history_read_zero1,
    output reg         history_read_swap,
    input       [63:0] block_a_word,
    input       [63:0] block_b_word,

    output     [191:0] window_output,
    output reg         transform_step_valid,
    output reg   [6:0] transform_step,
    output reg         transform_snapshot,
    output reg   [5:0] transform_emit_index,

    output reg         band_valid,
    output reg         band_first,
    output reg  [15:0] band_frame,
    output reg  [31:0] band_mask,
    output reg   [1:0] band_class,
    output reg         band_overrun
);

    // One coefficient word and two history words a cycle feed exactly two
    // blocks of four lanes, so this is fixed rather than a size setting.
    localparam WINDOW_UNITS = 8;

    // Configuration after reset. The div2 side is reset a few core cycles
    // after the core leaves reset, so config_valid is taken only once it has
    // been seen low, and a value left over from before the reset is ignored.
    reg configured;
    reg config_armed;

    wire configure_now = config_valid & config_armed & ~configured;

    always @(posedge core_root) begin
        if (core_reset) begin
            configured <= 1'b0;
            config_armed <= 1'b0;
        end else begin
            if (!config_valid)
                config_armed <= 1'b1;
            if (configure_now)
                configured <= 1'b1;
        end
    end

    // map token of the next frame
    reg        token_response_seen;
    reg        token_ready;
    reg [15:0] next_frame;
    reg [31:0] next_mask;
    reg  [1:0] next_class;

    wire token_arrived = token_response ^ token_response_seen;

    // pair schedule
    reg        pair_active;
    reg  [6:0] pair_cycle;
    reg  [3:0] pair_number;
    reg        pair_early;
    reg        pair_first;
    reg        pair_overrun;
    reg  [3:0] next_number;
    reg        next_early;
    reg [15:0] frame_count;
    reg [15:0] overrun_total;

    reg [15:0] frame_number;
    reg [31:0] frame_mask;
    reg  [1:0] frame_class;
    reg        frame_occupied;

    wire frame_start = next_number[1:0] == 2'd0;
    wire pair_free = ~pair_active | (pair_cycle == 7'd127);
    wire start_now = pair_free & samples_ready & configured & (~frame_start | token_ready);
    wire frame_begin = start_now & frame_start;
    wire pair_read = pair_active & frame_occupied;

    always @(posedge core_root) begin
        if (core_reset) begin
            pair_active <= 1'b0;
            pair_cycle <= 7'd0;
            pair_start <= 1'b0;
            next_number <= 4'd0;
            next_early <= 1'b1;
            frame_count <= 16'd0;
            overrun_total <= 16'd0;
        end else begin
            pair_start <= start_now;
            if (pair_active && pair_cycle == 7'd127 && pair_overrun)
                overrun_total <= overrun_total + 16'd1;
            if (start_now) begin
                pair_active <= 1'b1;
                pair_cycle <= 7'd0;
                next_number <= next_number + 4'd1;
                if (next_number == 4'd7)
                    next_early <= 1'b0;
                if (frame_start)
                    frame_count <= frame_count + 16'd1;
            end else if (pair_active) begin
                pair_cycle <= pair_cycle + 7'd1;
                if (pair_cycle == 7'd127)
                    pair_active <= 1'b0;
            end
        end
    end

    always @(posedge core_root) begin
        if (start_now) begin
            pair_number <= next_number;
            pair_early <= next_early;
            pair_first <= frame_start;
        end

        // the history is judged from the second cycle, once the capture has
        // taken the pair's claim, until the pair reads its oldest word
        if (start_now)
            pair_overrun <= 1'b0;
        else if (pair_active && pair_cycle != 7'd0 && backlog_overrun)
            pair_overrun <= 1'b1;
        if (frame_begin) begin
            frame_number <= next_frame;
            frame_mask <= next_mask;
            frame_class <= next_class;
            frame_occupied <= |next_mask;
        end
    end

    // token response and request toggles
    reg        request_pending;
    reg [15:0] request_frame;

    always @(posedge core_root) begin
        if (core_reset) begin
            token_response_seen <= 1'b0;
            token_ready <= 1'b0;
            token_request <= 1'b0;
            request_pending <= 1'b0;
        end else begin
            token_response_seen <= token_response;
            if (token_arrived)
                token_ready <= 1'b1;
            else if (frame_begin)
                token_ready <= 1'b0;
            if (div2_launch && request_pending) begin
                token_request <= ~token_request;
                request_pending <= 1'b0;
            end
            if (configure_now || frame_begin)
                request_pending <= 1'b1;
        end
    end

    always @(posedge core_root) begin
        if (token_arrived) begin
            next_frame <= token_frame;
            next_mask <= token_mask;
            next_class <= token_class;
        end
        if (configure_now)
            request_frame <= 16'd0;
        else if (frame_begin)
            request_frame <= frame_count + 16'd1;
        if (div2_launch && request_pending)
            token_request_frame <= request_frame;
    end

    // handshakes from hclk
    wire coef_request;
    wire swap_request;

    // the coefficient handshake runs through a core reset, so that a write
    // made as the reset asserts is still acknowledged
    sbc_sync #(.WIDTH(1)) u_coef_req_sync (
        .clk   (core_root),
        .clear (1'b0),
        .d     (coef_req),
        .q     (coef_request)
    );

    sbc_sync #(.WIDTH(1)) u_swap_req_sync (
        .clk   (core_root),
        .clear (core_reset),
        .d     (swap_req),
        .q     (swap_request)
    );

    // swap, taken as a frame's first pair starts. a request that hresetn
    // drops before then is dropped here too.
    reg coef_active;
    reg swap_request_seen;
    reg swap_pending;

    wire swap_now = frame_begin & swap_pending & swap_request;

    always @(posedge core_root) begin
        if (core_reset) begin
            coef_active <= 1'b0;
            swap_request_seen <= 1'b0;
            swap_pending <= 1'b0;
            swap_ack <= 1'b0;
        end else begin
            swap_request_seen <= swap_request;
            if (swap_now) begin
                swap_pending <= 1'b0;
                swap_ack <= 1'b1;
            end else begin
                if (swap_request && !swap_request_seen)
                    swap_pending <= 1'b1;
                else if (!swap_request)
                    swap_pending <= 1'b0;
                if (!swap_request)
                    swap_ack <= 1'b0;
            end
            if (configure_now)
                coef_active <= config_active_set;
            else if (swap_now)
                coef_active <= ~coef_active;
        end
    end

    // Shadow access. It waits one cycle when the active set changes on the
    // same edge, so that it never lands on the set a pair is about to read.
    reg        coef_request_seen;
    reg        access_pending;
    reg        access_issued;
    reg        access_done;
    reg        access_write;
    reg        access_set;
    reg  [6:0] access_address;
    reg [63:0] access_data;

    wire access_go = access_pending & ~swap_now & ~configure_now;

    always @(posedge core_root) begin
        if (core_reset) begin
            coef_request_seen <= 1'b0;
            access_pending <= 1'b0;
            access_issued <= 1'b0;
            access_done <= 1'b0;
        end else begin
            coef_request_seen <= coef_request;
            if (coef_request && !coef_request_seen)
                access_pending <= 1'b1;
            else if (access_go)
                access_pending <= 1'b0;
            access_issued <= access_go;
            access_done <= access_issued;
        end
    end

    always @(posedge core_root) begin
        if (coef_request && !coef_request_seen) begin
            access_write <= coef_write;
            access_address <= coef_addr;
            access_data <= coef_wdata;
        end
        if (access_go)
            access_set <= ~coef_active;
    end

    // coefficient SRAMs, the active one read in every cycle of a pair
    reg  [1:0] coef_ram_enable;
    reg  [1:0] coef_ram_write;
    reg  [6:0] coef_ram_address0;
    reg  [6:0] coef_ram_address1;
    reg [63:0] coef_ram_data;
    reg        coef_read_set;
    wire [63:0] coef_read_data0;
    wire [63:0] coef_read_data1;

    wire [2:0] section = pair_cycle[2:0];
    wire [3:0] group = pair_cycle[6:3];
    wire [6:0] coef_read_address = {section, group};

    always @(posedge core_root) begin
        if (core_reset) begin
            coef_ram_enable <= 2'b00;
            coef_ram_write <= 2'b00;
        end else begin
            coef_ram_enable[0] <= (pair_read & ~coef_active) | (access_go & coef_active);
            coef_ram_enable[1] <= (pair_read & coef_active) | (access_go & ~coef_active);
            coef_ram_write[0] <= access_go & coef_active & access_write;
            coef_ram_write[1] <= access_go & ~coef_active & access_write;
        end
        coef_ram_address0 <= coef_active ? access_address : coef_read_address;
        coef_ram_address1 <= coef_active ? coef_read_address : access_address;
        if (access_go)
            coef_ram_data <= access_data;
        coef_read_set <= coef_active;
    end

    always @(posedge core_root) begin
        if (access_done || coef_ram_write != 2'b00)
            coef_ack <= 1'b1;
        else if (!coef_request)
            coef_ack <= 1'b0;
    end

    sbc_ram_1p128x64 u_coef_ram0 (
        .test_enable  (scan_en),
        .clk        (core_root),
        .enable     (coef_ram_enable[0]),
        .write      (coef_ram_write[0]),
        .addr       (coef_ram_address0),
        .write_data (coef_ram_data),
        .read_data  (coef_read_data0)
    );

    sbc_ram_1p128x64 u_coef_ram1 (
        .test_enable  (scan_en),
        .clk        (core_root),
        .enable     (coef_ram_enable[1]),
        .write      (coef_ram_write[1]),
        .addr       (coef_ram_address1),
        .write_data (coef_ram_data),
        .read_data  (coef_read_data1)
    );

    always @(posedge core_root) begin
        if (access_done && !access_write)
            coef_rdata <= access_set ? coef_read_data1 : coef_read_data0;
    end

    // history reads, block A in SRAM 0 for groups 0 to 7
    wire [3:0] word_row = pair_number - {1'b0, section};

    always @(posedge core_root) begin
        if (core_reset)
            history_read_enable <= 1'b0;
        else
            history_read_enable <= pair_read;
        history_read_address0 <= {word_row, ~group[2:0]};
        history_read_address1 <= {word_row - {3'd0, group[3]}, ~group[2:0]};
        history_read_zero0 <= pair_early & (pair_number[2:0] < section);
        history_read_zero1 <= pair_early & ((pair_number[2:0] < section) | (group[3] & (pair_number[2:0] == section)));
        history_read_swap <= group[3];
    end

    // pair cycle delayed along the bank
    localparam DEPTH = 18;

    reg [DEPTH-1:0]   line_valid;
    reg [DEPTH-1:0]   line_active;
    reg [7*DEPTH-1:0] line_cycle;

    always @(posedge core_root) begin
        if (core_reset) begin
            line_valid <= {DEPTH{1'b0}};
            line_active <= {DEPTH{1'b0}};
        end else begin
            line_valid <= {line_valid[DEPTH-2:0], pair_active};
            line_active <= {line_active[DEPTH-2:0], pair_read};
        end
        line_cycle <= {line_cycle[7*DEPTH-8:0], pair_cycle};
    end

    wire [6:0] cycle_at4 = line_cycle[7*3 +: 7];
    wire [6:0] cycle_at5 = line_cycle[7*4 +: 7];
    wire [6:0] cycle_at13 = line_cycle[7*12 +: 7];
    wire [6:0] cycle_at18 = line_cycle[7*17 +: 7];

    // Controls for the gated units. The product of pair cycle c reaches the
    // accumulators at c + 6, and its partial sum enters the transform at
    // c + 15, so the last one (c = 127) is summed there at c + 19.
    reg unit_first;
    reg unit_last;
    reg pair_drained;

    always @(posedge core_root) begin
        if (core_reset) begin
            unit_first <= 1'b0;
            unit_last <= 1'b0;
            transform_step_valid <= 1'b0;
            transform_snapshot <= 1'b0;
            pair_drained <= 1'b0;
        end else begin
            unit_first <= line_active[3] & (cycle_at4[2:0] == 3'd0);
            unit_last <= line_active[4] & (cycle_at5[2:0] == 3'd7);
            transform_step_valid <= line_active[12];
            transform_snapshot <= line_active[17] & (cycle_at18 == 7'd127);
            pair_drained <= line_valid[17] & (cycle_at18 == 7'd127);
        end
        transform_step <= cycle_at13;
    end

    // window units
    reg        coef_word_set;
    reg [63:0] coefficient_word;

    always @(posedge core_root) begin
        coef_word_set <= coef_read_set;
    end

    always @(posedge window_clk) begin
        coefficient_word <= coef_word_set ? coef_read_data1 : coef_read_data0;
    end

    genvar unit;
    generate
        for (unit = 0; unit < WINDOW_UNITS; unit = unit + 1) begin : g_unit
            localparam LANE = unit % 4;

            wire [63:0] history_word = (unit < 4) ? block_a_word : block_b_word;

            sbc_window_unit u_unit (
                .window_clk       (window_clk),
                .coefficient      (coefficient_word[16*LANE +: 16]),
                .sample           (history_word[16*(3-LANE) +: 12]),
                .accumulate_first (unit_first),
                .accumulate_last  (unit_last),
                .partial_sum      (window_output[24*unit +: 24])
            );
        end
    endgenerate

    // Gate enables, held on after the last occupied pair until its data
    // has left the unit: 8 cycles for the window units, and for the
    // transform 140 cycles after its last input step, which covers the
    // snapshot and all 64 outputs at either div2 phase.
    reg [3:0] window_hold;
    reg [7:0] transform_hold;

    always @(posedge core_root) begin
        if (core_reset) begin
            window_hold <= 4'd0;
            transform_hold <= 8'd0;
            window_enable <= 1'b0;
            transform_enable <= 1'b0;
        end else begin
            if (pair_read)
                window_hold <= 4'd8;
            else if (window_hold != 4'd0)
                window_hold <= window_hold - 4'd1;
            window_enable <= pair_read | (window_hold != 4'd0);
            if (line_active[11])
                transform_hold <= 8'd140;
            else if (transform_hold != 8'd0)
                transform_hold <= transform_hold - 8'd1;
            transform_enable <= line_active[11] | (transform_hold != 8'd0);
        end
    end

    // pair descriptor, handed on as the pair leaves the window array
    reg        drained_first;
    reg        drained_overrun;
    reg [15:0] drained_frame;
    reg [31:0] drained_mask;
    reg  [1:0] drained_class;

    always @(posedge core_root) begin
        if (pair_active && pair_cycle == 7'd127) begin
            drained_first <= pair_first;
            drained_overrun <= pair_overrun;
            drained_frame <= frame_number;
            drained_mask <= frame_mask;
            drained_class <= frame_class;
        end
    end

    // output order, empty pairs included
    reg        emit_armed;
    reg        emit_valid;
    reg        emit_first;
    reg        emit_overrun;
    reg [15:0] emit_frame;
    reg [31:0] emit_mask;
    reg  [1:0] emit_class;

    wire emit_start = div2_launch & (pair_drained | emit_armed);

    always @(posedge core_root) begin
        if (core_reset) begin
            emit_armed <= 1'b0;
            emit_valid <= 1'b0;
        end else begin
            emit_armed <= pair_drained & ~div2_launch;
            if (emit_start)
                emit_valid <= 1'b1;
            else if (div2_launch && transform_emit_index == 6'd63)
                emit_valid <= 1'b0;
        end
        if (emit_start)
            transform_emit_index <= 6'd0;
        else if (div2_launch && emit_valid)
            transform_emit_index <= transform_emit_index + 6'd1;
        if (emit_start) begin
            emit_first <= drained_first;
            emit_overrun <= drained_overrun;
            emit_frame <= drained_frame;
            emit_mask <= drained_mask;
            emit_class <= drained_class;
        end
    end

    // Sub-band strobes, two div2 cycles behind the output index like the
    // transform's samples. band_overrun collects the pairs of the frame as
    // they are emitted, so it is complete from the first sample of the
    // frame's last pair.
    reg stage_valid;
    reg stage_leading;
    reg stage_first;

    always @(posedge core_root) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
            stage_leading <= 1'b0;
            stage_first <= 1'b0;
            band_valid <= 1'b0;
            band_first <= 1'b0;
            band_overrun <= 1'b0;
        end else if (div2_launch) begin
            stage_valid <= emit_valid;
            stage_leading <= emit_valid & (transform_emit_index == 6'd0);
            stage_first <= emit_valid & (transform_emit_index == 6'd0) & emit_first;
            band_valid <= stage_valid;
            band_first <= stage_first;
            if (stage_first)
                band_overrun <= emit_overrun;
            else if (stage_leading)
                band_overrun <= band_overrun | emit_overrun;
        end
        if (div2_launch && stage_first) begin
            band_frame <= emit_frame;
            band_mask <= emit_mask;
            band_class <= emit_class;
        end
    end

    // Status for the div2 side. The count is held through a core reset,
    // because the div2 side enters its reset later and would take a change to
    // zero as an overrun. The set reads 0 in reset and until the configuration
    // has restored it, so that it is known from power-up.
    always @(posedge core_root) begin
        if (!core_reset && div2_launch)
            overrun_count <= overrun_total;
    end

    always @(posedge core_root) begin
        if (core_reset)
            active_set <= 1'b0;
        else if (div2_launch && configured)
            active_set <= coef_active;
    end

endmodule
