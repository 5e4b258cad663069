module sbc_quant (
    input              div2_root,
    input              div2_reset,
    input              div4_launch_div2,

    input              quant_start,
    input              quant_bank,
    input      [127:0] quant_alloc,
    input      [191:0] quant_factors,

    output reg         quant_read_enable,
    output reg         quant_read_bank,
    output reg [7:0]   quant_read_addr,
    input      [31:0]  quant_read_data,

    output reg [63:0]  code_data,
    output reg [1:0]   code_words,
    output reg         code_end
);

    // band SRAM reads, one word a cycle
    wire      frame_has_codes = |quant_alloc;
    reg [1:0] read_phase;
    reg       fetch_valid;
    reg       fetch_last;
    reg [1:0] fetch_phase;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            quant_read_enable <= 1'b0;
            quant_read_bank <= 1'b0;
            quant_read_addr <= 8'd0;
            read_phase <= 2'd0;
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= quant_read_enable;
            if (quant_start) begin
                quant_read_enable <= frame_has_codes;
                quant_read_bank <= quant_bank;
                quant_read_addr <= 8'd0;
                read_phase <= 2'd0;
            end else if (quant_read_enable) begin
                quant_read_enable <= quant_read_addr != 8'd191;
                quant_read_addr <= quant_read_addr + 8'd1;
                read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
            end
        end
        fetch_last <= quant_read_addr == 8'd191;
        fetch_phase <= read_phase;
    end

    reg        word_valid;
    reg        word_last;
    reg [1:0]  word_phase;
    reg [31:0] word;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= fetch_valid;
        end
        word_last <= fetch_valid & fetch_last;
        word_phase <= fetch_phase;
        word <= quant_read_data;
    end

    // three words give four samples, lane 1 takes the fourth
    reg  [15:0] carry;
    reg  [2:0]  group;
    reg  [23:0] sample0;
    wire [23:0] sample1 = word[23:0];
    wire [4:0]  band0 = {group, word_phase};
    wire [4:0]  band1 = {group, 2'd3};
    wire [3:0]  allocation0 = quant_alloc[band0 * 4 +: 4];
    wire [3:0]  allocation1 = quant_alloc[band1 * 4 +: 4];

    always @* begin
        case (word_phase)
            2'd0:    sample0 = word[31:8];
            2'd1:    sample0 = {carry[7:0], word[31:16]};
            default: sample0 = {carry, word[31:24]};
        endcase
    end

    reg        lane0_valid;
    reg        lane1_valid;
    reg        lane_last;
    reg [23:0] lane0_sample;
    reg [23:0] lane1_sample;
    reg [3:0]  lane0_allocation;
    reg [3:0]  lane1_allocation;
    reg [5:0]  lane0_factor;
    reg [5:0]  lane1_factor;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            lane0_valid <= 1'b0;
            lane1_valid <= 1'b0;
            lane_last <= 1'b0;
        end else begin
            lane0_valid <= word_valid & (allocation0 != 4'd0);
            lane1_valid <= word_valid & (word_phase == 2'd2) & (allocation1 != 4'd0);
            lane_last <= word_valid & word_last;
        end
        if (div2_reset || quant_start) begin
            group <= 3'd0;
        end else if (word_valid && word_phase == 2'd2) begin
            group <= group + 3'd1;
        end
        if (word_phase == 2'd0) begin
            carry[7:0] <= word[7:0];
        end else if (word_phase == 2'd1) begin
            carry <= word[15:0];
        end
        lane0_sample <= sample0;
        lane1_sample <= sample1;
        lane0_allocation <= allocation0;
        lane1_allocation <= allocation1;
        lane0_factor <= quant_factors[band0 * 6 +: 6];
        lane1_factor <= quant_factors[band1 * 6 +: 6];
    end

    // quantizer lanes
    wire        code0_last;
    wire [4:0]  code0_width;
    wire [4:0]  code1_width;
    wire [15:0] code0;
    wire [15:0] code1;

    sbc_quant_lane u_lane0 (
        .div2_root    (div2_root),
        .div2_reset   (div2_reset),
        .sample_valid (lane0_valid),
        .sample_last  (lane_last),
        .sample       (lane0_sample),
        .allocation   (lane0_allocation),
        .factor       (lane0_factor),
        .code_last    (code0_last),
        .code_width   (code0_width),
        .code         (code0)
    );

    sbc_quant_lane u_lane1 (
        .div2_root    (div2_root),
        .div2_reset   (div2_reset),
        .sample_valid (lane1_valid),
        .sample_last  (1'b0),
        .sample       (lane1_sample),
        .allocation   (lane1_allocation),
        .factor       (lane1_factor),
        .code_last    (),
        .code_width   (code1_width),
        .code         (code1)
    );

    // join the two codes of a cycle, lane 0 first
    reg [31:0] pair;
    reg [5:0]  pair_length;
    reg        pair_last;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            pair <= 32'd0;
            pair_length <= 6'd0;
            pair_last <= 1'b0;
        end else begin
            pair <= {code0, 16'd0} | ({code1, 16'd0} >> code0_width);
            pair_length <= {1'b0, code0_width} + {1'b0, code1_width};
            pair_last <= code0_last;
        end
    end

    // bit accumulator, left-aligned
    reg  [63:0] pack_bits;
    reg  [4:0]  pack_fill;
    reg         pack_flush;
    wire [63:0] merged = pack_bits | ({pair, 32'd0} >> pack_fill);
    wire [5:0]  merged_fill = {1'b0, pack_fill} + pair_length;

    reg        emit_valid;
    reg        emit_end;
    reg [31:0] emit_word;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            pack_bits <= 64'd0;
            pack_fill <= 5'd0;
            pack_flush <= 1'b0;
            emit_valid <= 1'b0;
            emit_end <= 1'b0;
        end else if (pack_flush) begin
            emit_word <= pack_bits[63:32];
            emit_valid <= pack_fill != 5'd0;
            emit_end <= 1'b1;
            pack_bits <= 64'd0;
            pack_fill <= 5'd0;
            pack_flush <= 1'b0;
        end else begin
            emit_end <= 1'b0;
            if (merged_fill[5]) begin
                emit_word <= merged[63:32];
                emit_valid <= 1'b1;
                pack_bits <= {merged[31:0], 32'd0};
            end else begin
                emit_valid <= 1'b0;
                pack_bits <= merged;
            end
            pack_fill <= merged_fill[4:0];
            pack_flush <= pair_last | (quant_start & ~frame_has_codes);
        end
    end

    // div4 update, at most one word from each div2 cycle
    reg        pending_valid;
    reg        pending_end;
    reg [31:0] pending_word;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            pending_valid <= 1'b0;
            pending_end <= 1'b0;
            code_data <= 64'd0;
            code_words <= 2'd0;
            code_end <= 1'b0;
        end else if (div4_launch_div2) begin
            pending_valid <= 1'b0;
            pending_end <= 1'b0;
            code_end <= pending_end | emit_end;
            case ({pending_valid, emit_valid})
                2'b11: begin
                    code_data <= {pending_word, emit_word};
                    code_words <= 2'd2;
                end
                2'b10: begin
                    code_data <= {pending_word, 32'd0};
                    code_words <= 2'd1;
                end
                2'b01: begin
                    code_data <= {emit_word, 32'd0};
                    code_words <= 2'd1;
                end
                default: begin
                    code_data <= 64'd0;
                    code_words <= 2'd0;
                end
            endcase
        end else begin
            pending_valid <= emit_valid;
            pending_end <= emit_end;
            pending_word <= emit_word;
        end
    end

endmodule
