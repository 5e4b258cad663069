module sbc_capture (
    input             core_root,
    input             core_reset,
    input      [11:0] adc_data,
    input             adc_valid,
    input             pair_start,
    output reg        history_write,
    output reg        history_write_select,
    output reg  [6:0] history_write_address,
    output reg [63:0] history_write_data,
    output reg        samples_ready,
    output reg        backlog_overrun
);

    // converter input register
    reg        sample_valid;
    reg [11:0] sample;

    always @(posedge core_root) begin
        if (core_reset)
            sample_valid <= 1'b0;
        else
            sample_valid <= adc_valid;
        if (adc_valid)
            sample <= adc_data;
    end

    // four samples per history word
    reg  [9:0] sample_number;
    reg [47:0] lanes;

    wire [15:0] sample_extended = {{4{sample[11]}}, sample};

    always @(posedge core_root) begin
        if (core_reset) begin
            sample_number <= 10'd0;
            history_write <= 1'b0;
        end else begin
            history_write <= sample_valid && sample_number[1:0] == 2'd3;
            if (sample_valid)
                sample_number <= sample_number + 10'd1;
        end
    end

    always @(posedge core_root) begin
        if (sample_valid) begin
            case (sample_number[1:0])
                2'd0: lanes[15:0] <= sample_extended;
                2'd1: lanes[31:16] <= sample_extended;
                2'd2: lanes[47:32] <= sample_extended;
                default: begin
                    history_write_data <= {sample_extended, lanes};
                    history_write_select <= sample_number[5];
                    history_write_address <= {sample_number[9:6], sample_number[4:2]};
                end
            endcase
        end
    end

    // Backlog in words written and not yet claimed by a started pair. A pair
    // claims 16 words, and the newest of them holds its sample n_B. Once the
    // claim is made, 120 words after it means that the word which overwrites
    // the pair's oldest one is at most one word away.
    reg [15:0] backlog_words;

    wire [15:0] backlog_next = backlog_words + {15'd0, history_write} - {11'd0, pair_start, 4'd0};

    always @(posedge core_root) begin
        if (core_reset) begin
            backlog_words <= 16'd0;
            samples_ready <= 1'b0;
            backlog_overrun <= 1'b0;
        end else begin
            backlog_words <= backlog_next;
            samples_ready <= backlog_words >= 16'd16;
            backlog_overrun <= backlog_next >= 16'd120;
        end
    end

endmodule
