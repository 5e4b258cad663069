module sbc_scale (
    input              div2_root,
    input              scan_en,
    input              div2_reset,

    input              band_valid,
    input      [23:0]  band_sample,
    input              band_first,
    input      [15:0]  band_frame,
    input      [31:0]  band_mask,
    input      [1:0]   band_class,
    input              band_overrun,

    output reg         scale_done,
    output reg [15:0]  scale_frame,
    output reg [31:0]  scale_mask,
    output reg [1:0]   scale_class,
    output reg         scale_overrun,
    output reg         scale_bank,
    output reg [191:0] scale_factors,

    input              quant_read_enable,
    input              quant_read_bank,
    input      [7:0]   quant_read_addr,
    output     [31:0]  quant_read_data
);

    function [23:0] threshold;
        input [5:0] index;
        case (index)
            6'd0:  threshold = 24'd1;
            6'd1:  threshold = 24'd1;
            6'd2:  threshold = 24'd2;
            6'd3:  threshold = 24'd2;
            6'd4:  threshold = 24'd3;
            6'd5:  threshold = 24'd4;
            6'd6:  threshold = 24'd5;
            6'd7:  threshold = 24'd6;
            6'd8:  threshold = 24'd8;
            6'd9:  threshold = 24'd10;
            6'd10: threshold = 24'd13;
            6'd11: threshold = 24'd16;
            6'd12: threshold = 24'd21;
            6'd13: threshold = 24'd27;
            6'd14: threshold = 24'd35;
            6'd15: threshold = 24'd45;
            6'd16: threshold = 24'd58;
            6'd17: threshold = 24'd74;
            6'd18: threshold = 24'd95;
            6'd19: threshold = 24'd123;
            6'd20: threshold = 24'd158;
            6'd21: threshold = 24'd204;
            6'd22: threshold = 24'd263;
            6'd23: threshold = 24'd339;
            6'd24: threshold = 24'd437;
            6'd25: threshold = 24'd562;
            6'd26: threshold = 24'd724;
            6'd27: threshold = 24'd933;
            6'd28: threshold = 24'd1202;
            6'd29: threshold = 24'd1549;
            6'd30: threshold = 24'd1995;
            6'd31: threshold = 24'd2570;
            6'd32: threshold = 24'd3311;
            6'd33: threshold = 24'd4266;
            6'd34: threshold = 24'd5495;
            6'd35: threshold = 24'd7079;
            6'd36: threshold = 24'd9120;
            6'd37: threshold = 24'd11749;
            6'd38: threshold = 24'd15136;
            6'd39: threshold = 24'd19498;
            6'd40: threshold = 24'd25119;
            6'd41: threshold = 24'd32359;
            6'd42: threshold = 24'd41687;
            6'd43: threshold = 24'd53703;
            6'd44: threshold = 24'd69183;
            6'd45: threshold = 24'd89125;
            6'd46: threshold = 24'd114815;
            6'd47: threshold = 24'd147911;
            6'd48: threshold = 24'd190546;
            6'd49: threshold = 24'd245471;
            6'd50: threshold = 24'd316228;
            6'd51: threshold = 24'd407380;
            6'd52: threshold = 24'd524807;
            6'd53: threshold = 24'd676083;
            6'd54: threshold = 24'd870964;
            6'd55: threshold = 24'd1122018;
            6'd56: threshold = 24'd1445440;
            6'd57: threshold = 24'd1862087;
            6'd58: threshold = 24'd2398833;
            6'd59: threshold = 24'd3090295;
            6'd60: threshold = 24'd3981072;
            6'd61: threshold = 24'd5128614;
            6'd62: threshold = 24'd6606934;
            default: threshold = 24'd8511380;
        endcase
    endfunction

    // input registers
    reg        input_valid;
    reg        input_first;
    reg [23:0] input_sample;
    reg [15:0] input_frame;
    reg [31:0] input_mask;
    reg [1:0]  input_class;
    reg        input_overrun;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= band_valid;
            input_first <= band_valid & band_first;
        end
        input_sample <= band_sample;
        input_frame <= band_frame;
        input_mask <= band_mask;
        input_class <= band_class;
        input_overrun <= band_overrun;
    end

    // sample position and frame token
    reg [7:0]  sample_index;
    reg        frame_bank;
    reg        frame_occupied;
    reg [15:0] current_frame;
    reg [31:0] current_mask;
    reg [1:0]  current_class;
    reg        current_overrun;

    wire [7:0] next_index = input_first ? 8'd0 : sample_index + 8'd1;
    wire [1:0] pack_phase = next_index[1:0];
    wire [7:0] pack_group = {2'b00, next_index[7:2]};

    always @(posedge div2_root) begin
        if (div2_reset) begin
            sample_index <= 8'd255;
            frame_bank <= 1'b1;
            frame_occupied <= 1'b0;
        end else if (input_valid) begin
            sample_index <= next_index;
            if (input_first) begin
                frame_bank <= ~frame_bank;
                frame_occupied <= |input_mask;
            end
        end
        if (input_first) begin
            current_frame <= input_frame;
            current_mask <= input_mask;
            current_class <= input_class;
        end

        // collect the overrun flag over every sample, because any pair of the frame can raise it
        if (input_valid) begin
            current_overrun <= input_overrun | (current_overrun & ~input_first);
        end
        if (input_valid && next_index == 8'd255) begin
            scale_frame <= current_frame;
            scale_mask <= current_mask;
            scale_class <= current_class;
            scale_overrun <= current_overrun | input_overrun;
            scale_bank <= frame_bank;
        end
    end

    // pack four samples into three words
    reg        write_enable;
    reg        write_bank;
    reg [7:0]  write_addr;
    reg [31:0] write_data;
    reg [23:0] pack_hold;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= input_valid & (pack_phase != 2'd0) & frame_occupied;
        end
        if (input_valid) begin
            write_bank <= frame_bank;
            write_addr <= (pack_group << 1) + pack_group + {6'd0, pack_phase} - 8'd1;
            case (pack_phase)
                2'd0: begin
                    pack_hold <= input_sample;
                end
                2'd1: begin
                    write_data <= {pack_hold, input_sample[23:16]};
                    pack_hold[15:0] <= input_sample[15:0];
                end
                2'd2: begin
                    write_data <= {pack_hold[15:0], input_sample[23:8]};
                    pack_hold[7:0] <= input_sample[7:0];
                end
                default: begin
                    write_data <= {pack_hold[7:0], input_sample};
                end
            endcase
        end
    end

    // magnitude
    reg        magnitude_valid;
    reg        magnitude_last;
    reg        magnitude_restart;
    reg [4:0]  magnitude_band;
    reg [23:0] magnitude;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            magnitude_valid <= 1'b0;
        end else begin
            magnitude_valid <= input_valid;
        end
        magnitude_last <= next_index == 8'd255;
        magnitude_restart <= next_index[7:5] == 3'd0;
        magnitude_band <= next_index[4:0];
        magnitude <= input_sample[23] ? 24'd0 - input_sample : input_sample;
    end

    // scale factor of one sample
    wire [63:0] above;

    genvar level;
    generate
        for (level = 0; level < 63; level = level + 1) begin : compare
            assign above[level] = magnitude > threshold(level);
        end
    endgenerate

    assign above[63] = 1'b0;

    // thermometer to binary
    reg [5:0] sample_factor;
    integer bit_index;
    integer step;

    always @* begin
        sample_factor = 6'd0;
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            for (step = 0; step < (32 >> bit_index); step = step + 1) begin
                if (above[step * (2 << bit_index) + (1 << bit_index) - 1] && !above[(step + 1) * (2 << bit_index) - 1]) begin
                    sample_factor[bit_index] = 1'b1;
                end
            end
        end
    end

    reg       factor_valid;
    reg       factor_last;
    reg       factor_restart;
    reg [4:0] factor_band;
    reg [5:0] factor;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            factor_valid <= 1'b0;
        end else begin
            factor_valid <= magnitude_valid;
        end
        factor_last <= magnitude_last;
        factor_restart <= magnitude_restart;
        factor_band <= magnitude_band;
        factor <= sample_factor;
    end

    // keep the largest sample factor of each band, which equals the factor of its peak
    wire [5:0] band_factor = scale_factors[factor_band * 6 +: 6];

    // The band's entry is decoded rather than indexed, because the simulation
    // of a variable part-select on the left after Yosys loses the written bits.
    integer factor_entry;

    always @(posedge div2_root) begin
        if (div2_reset) begin
            scale_done <= 1'b0;
        end else begin
            scale_done <= factor_valid & factor_last;
        end
        if (factor_valid && (factor_restart || factor > band_factor)) begin
            for (factor_entry = 0; factor_entry < 32; factor_entry = factor_entry + 1) begin
                if (factor_band == factor_entry)
                    scale_factors[factor_entry * 6 +: 6] <= factor;
            end
        end
    end

    // band SRAMs
    wire        write0 = write_enable & ~write_bank;
    wire        write1 = write_enable & write_bank;
    wire        read0 = quant_read_enable & ~quant_read_bank;
    wire        read1 = quant_read_enable & quant_read_bank;
    wire [31:0] read_data0;
    wire [31:0] read_data1;
    reg         read_bank;

    // a write takes the port from a read of the same SRAM. the quantizer finishes
    // a frame's reads before the frame after next starts writing there.
    sbc_ram_1p256x32 u_band_ram0 (
        .test_enable  (scan_en),
        .clk        (div2_root),
        .enable     (write0 | read0),
        .write      (write0),
        .addr       (write0 ? write_addr : quant_read_addr),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    sbc_ram_1p256x32 u_band_ram1 (
        .test_enable  (scan_en),
        .clk        (div2_root),
        .enable     (write1 | read1),
        .write      (write1),
        .addr       (write1 ? write_addr : quant_read_addr),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    always @(posedge div2_root) begin
        if (quant_read_enable) begin
            read_bank <= quant_read_bank;
        end
    end

    assign quant_read_data = read_bank ? read_data1 : read_data0;

endmodule
