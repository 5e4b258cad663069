module sbc_alloc_frame (
    input              div2_root,
    input              div2_reset,
    input              div4_launch_div2,

    input              scale_done,
    input      [15:0]  scale_frame,
    input      [31:0]  scale_mask,
    input      [1:0]   scale_class,
    input              scale_overrun,
    input              scale_bank,
    input      [191:0] scale_factors,

    input      [12:0]  budget,
    input      [8:0]   target,
    input      [2:0]   gain,
    input      [23:0]  bias,
    input      [8:0]   buffer_fill,

    output reg         frame_toggle,
    output reg [15:0]  frame_number,
    output reg [15:0]  frame_length,
    output reg [31:0]  frame_mask,
    output reg [1:0]   frame_class,
    output reg [5:0]   frame_bands,
    output reg [6:0]   frame_threshold,
    output reg [12:0]  frame_pool,
    output reg         frame_overrun,
    output reg [319:0] side_words,
    output reg [3:0]   side_count,
    output reg [7:0]   code_count,

    output reg         quant_start,
    output reg         quant_bank,
    output reg [127:0] quant_alloc,
    output reg [191:0] quant_factors
);

    localparam IDLE = 3'd0;
    localparam POOL = 3'd1;
    localparam SEARCH = 3'd2;
    localparam SIDE = 3'd3;
    localparam READY = 3'd4;

    reg [2:0] state;

    // frame taken from the scale stage
    reg [191:0] work_factors;
    reg [31:0]  work_mask;
    reg [1:0]   work_class;
    reg [15:0]  work_frame;
    reg         work_overrun;
    reg         work_bank;
    reg [12:0]  work_budget;
    reg [8:0]   work_target;
    reg [2:0]   work_gain;
    reg [5:0]   work_bias;
    reg [8:0]   work_fill;

    // pool with rate control
    wire signed [9:0]  fill_error = $signed({1'b0, work_target}) - $signed({1'b0, work_fill});
    wire signed [17:0] fill_scaled = $signed({{8{fill_error[9]}}, fill_error}) <<< (work_gain - 3'd1);
    wire signed [17:0] pool_sum = $signed({5'd0, work_budget}) + fill_scaled;
    reg         [12:0] pool_next;

    always @* begin
        if (work_gain == 3'd0) begin
            pool_next = work_budget;
        end else if (pool_sum < 0) begin
            pool_next = 13'd0;
        end else if (pool_sum > 18'sd8191) begin
            pool_next = 13'd8191;
        end else begin
            pool_next = pool_sum[12:0];
        end
    end

    reg [5:0] band_total;
    integer   counted;

    always @* begin
        band_total = 6'd0;
        for (counted = 0; counted < 32; counted = counted + 1) begin
            band_total = band_total + {5'd0, work_mask[counted]};
        end
    end

    // threshold search, three cycles per trial
    reg [12:0]  pool;
    reg [5:0]   bands;
    reg [6:0]   threshold;
    reg [6:0]   stride;
    reg [6:0]   candidate;
    reg [2:0]   trial;
    reg [1:0]   phase;
    reg [127:0] allocation;
    reg [31:0]  partial_sums;
    reg [9:0]   width_total;

    reg [127:0] allocation_next;
    reg [31:0]  partial_next;
    reg [4:0]   width;
    reg signed [8:0] level;
    integer     band;
    integer     group;
    integer     member;

    always @* begin
        for (band = 0; band < 32; band = band + 1) begin
            level = $signed({3'd0, work_factors[band * 6 +: 6]}) + $signed({3'd0, work_bias}) - $signed({2'd0, candidate});
            if (!work_mask[band] || level <= 0) begin
                allocation_next[band * 4 +: 4] = 4'd0;
            end else if (level >= 15) begin
                allocation_next[band * 4 +: 4] = 4'd15;
            end else begin
                allocation_next[band * 4 +: 4] = level[3:0];
            end
        end
        for (group = 0; group < 4; group = group + 1) begin
            partial_next[group * 8 +: 8] = 8'd0;
            for (member = 0; member < 8; member = member + 1) begin
                width = {1'b0, allocation[(group * 8 + member) * 4 +: 4]};
                if (width != 5'd0) begin
                    width = width + 5'd1;
                end
                partial_next[group * 8 +: 8] = partial_next[group * 8 +: 8] + {3'd0, width};
            end
        end
    end

    wire [9:0] trial_total = {2'd0, partial_sums[7:0]} + {2'd0, partial_sums[15:8]} + {2'd0, partial_sums[23:16]} + {2'd0, partial_sums[31:24]};
    wire       trial_fits = {trial_total, 3'd0} <= pool;
    wire [6:0] threshold_next = trial_fits ? threshold : threshold + stride;
    wire [6:0] stride_next = stride >> 1;

    // build the side words from the top group down, so that the lowest occupied
    // band lands in the top bits and the padding at the bottom. each group of
    // four bands is compacted a cycle before it is shifted in.
    reg [319:0] side_shift;
    reg [3:0]   side_step;
    reg [2:0]   side_group;
    reg [39:0]  group_fields;
    reg [2:0]   group_count;
    reg [39:0]  fields_next;
    reg [2:0]   count_next;
    integer     slot;

    wire [3:0]  fetch_mask = work_mask[side_group * 4 +: 4];
    wire [23:0] fetch_factors = work_factors[side_group * 24 +: 24];
    wire [15:0] fetch_allocation = allocation[side_group * 16 +: 16];

    always @* begin
        fields_next = 40'd0;
        count_next = 3'd0;
        for (slot = 3; slot >= 0; slot = slot - 1) begin
            if (fetch_mask[slot]) begin
                fields_next = {fetch_factors[slot * 6 +: 6], fetch_allocation[slot * 4 +: 4], fields_next[39:10]};
                count_next = count_next + 3'd1;
            end
        end
    end

    reg [319:0] side_next;

    always @* begin
        case (group_count)
            3'd0:    side_next = side_shift;
            3'd1:    side_next = {group_fields[39:30], side_shift[319:10]};
            3'd2:    side_next = {group_fields[39:20], side_shift[319:20]};
            3'd3:    side_next = {group_fields[39:10], side_shift[319:30]};
            default: side_next = {group_fields, side_shift[319:40]};
        endcase
    end

    wire [8:0] side_bits = {bands, 3'd0} + {2'd0, bands, 1'b0};
    wire [7:0] code_next = width_total[9:2] + {7'd0, width_total[1:0] != 2'd0};
    wire [3:0] side_next_count = side_bits[8:5] + {3'd0, side_bits[4:0] != 5'd0};

    reg [3:0]  side_total;
    reg [7:0]  code_total;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            state <= IDLE;
            frame_toggle <= 1'b0;
            quant_start <= 1'b0;
        end else begin
            quant_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (scale_done) begin
                        state <= POOL;
                    end
                end
                POOL: begin
                    state <= SEARCH;
                end
                SEARCH: begin
                    if (phase == 2'd2 && trial == 3'd7) begin
                        state <= SIDE;
                    end
                end
                SIDE: begin
                    if (side_step == 4'd8) begin
                        state <= READY;
                    end
                end
                default: begin
                    if (div4_launch_div2) begin
                        state <= IDLE;
                        frame_toggle <= ~frame_toggle;
                        quant_start <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge div2_root) begin
        if (div2_reset) begin
            phase <= 2'd0;
            trial <= 3'd0;
            side_step <= 4'd0;
        end else begin
            if (state == POOL || phase == 2'd2) begin
                phase <= 2'd0;
            end else if (state == SEARCH) begin
                phase <= phase + 2'd1;
            end
            if (state == POOL) begin
                trial <= 3'd0;
            end else if (state == SEARCH && phase == 2'd2) begin
                trial <= trial + 3'd1;
            end
            if (state == SIDE) begin
                side_step <= side_step + 4'd1;
            end else begin
                side_step <= 4'd0;
            end
        end
    end

    always @(posedge div2_root) begin
        if (state == IDLE && scale_done) begin
            work_factors <= scale_factors;
            work_mask <= scale_mask;
            work_class <= scale_class;
            work_frame <= scale_frame;
            work_overrun <= scale_overrun;
            work_bank <= scale_bank;
            work_budget <= budget;
            work_target <= target;
            work_gain <= gain;
            work_bias <= bias[scale_class * 6 +: 6];
            work_fill <= buffer_fill;
        end

        if (state == POOL) begin
            pool <= pool_next;
            bands <= band_total;
            threshold <= 7'd0;
            stride <= 7'd64;
            candidate <= 7'd63;
        end

        // trials 0 to 6 halve the stride. trial 7 repeats the found threshold to
        // leave its allocation and width total in place.
        if (state == SEARCH) begin
            case (phase)
                2'd0: begin
                    allocation <= allocation_next;
                end
                2'd1: begin
                    partial_sums <= partial_next;
                end
                default: begin
                    width_total <= trial_total;
                    if (trial != 3'd7) begin
                        threshold <= threshold_next;
                        stride <= stride_next;
                        candidate <= (trial == 3'd6) ? threshold_next : threshold_next + stride_next - 7'd1;
                    end
                end
            endcase
        end

        if (state == SEARCH && phase == 2'd2 && trial == 3'd7) begin
            side_shift <= 320'd0;
            side_group <= 3'd7;
        end

        if (state == SIDE) begin
            side_group <= side_group - 3'd1;
            group_fields <= fields_next;
            group_count <= count_next;
            if (side_step != 4'd0) begin
                side_shift <= side_next;
            end
            side_total <= side_next_count;
            code_total <= code_next;
        end

        if (state == READY && div4_launch_div2) begin
            frame_number <= work_frame;
            frame_length <= 16'd4 + {12'd0, side_total} + {8'd0, code_total};
            frame_mask <= work_mask;
            frame_class <= work_class;
            frame_bands <= bands;
            frame_threshold <= threshold;
            frame_pool <= pool;
            frame_overrun <= work_overrun;
            side_words <= side_shift;
            side_count <= side_total;
            code_count <= code_total;
            quant_bank <= work_bank;
            quant_alloc <= allocation;
            quant_factors <= work_factors;
        end
    end

endmodule
