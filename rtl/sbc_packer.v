module sbc_packer (
    input  wire          div4_root,
    input  wire          div4_reset,

    input  wire          frame_toggle,
    input  wire [15:0]   frame_number,
    input  wire [15:0]   frame_length,
    input  wire [31:0]   frame_mask,
    input  wire [1:0]    frame_class,
    input  wire [5:0]    frame_bands,
    input  wire [6:0]    frame_threshold,
    input  wire [12:0]   frame_pool,
    input  wire          frame_overrun,
    input  wire [319:0]  side_words,
    input  wire [3:0]    side_count,
    input  wire [7:0]    code_count,

    input  wire [63:0]   code_data,
    input  wire [1:0]    code_words,
    input  wire          code_end,

    output reg  [8:0]    buffer_fill,
    output reg  [15:0]   frames_written,
    output reg  [15:0]   frames_dropped,

    output reg           obuf_write_enable,
    output reg  [7:0]    obuf_write_address,
    output reg  [63:0]   obuf_write_data,
    output wire [63:0]   obuf_write_mask,
    output reg  [8:0]    write_pointer_gray,
    output reg  [3:0]    length_pointer_gray,
    output reg  [63:0]   frame_lengths,
    output reg           flush_req,

    input  wire [8:0]    read_pointer_gray,
    input  wire [3:0]    length_read_gray,
    input  wire          flush_ack,
    input  wire          link_flush_req
);

    localparam [31:0] SYNC_WORD = 32'h7FFE8001;

    localparam [1:0] FRAME_IDLE = 2'd0;
    localparam [1:0] FRAME_DESCRIPTOR = 2'd1;
    localparam [1:0] FRAME_CODES = 2'd2;
    localparam [1:0] FRAME_DISCARD = 2'd3;

    localparam [1:0] FLUSH_RUN = 2'd0;
    localparam [1:0] FLUSH_REQUEST = 2'd1;
    localparam [1:0] FLUSH_RELEASE = 2'd2;

    reg [1:0] frame_state;
    reg [1:0] flush_state;

    // link side handshake
    wire [1:0] link_flags;

    sbc_sync #(.WIDTH(2)) u_flush_sync (
        .clk   (div4_root),
        .clear (div4_reset),
        .d     ({flush_ack, link_flush_req}),
        .q     (link_flags)
    );

    wire ack_seen = link_flags[1];
    wire demand_seen = link_flags[0];

    // read pointers back from link_clk
    wire       pointer_clear = div4_reset | (flush_state != FLUSH_RUN);
    wire [8:0] read_gray_seen;
    wire [3:0] length_gray_seen;

    sbc_sync #(.WIDTH(9)) u_read_pointer_sync (
        .clk   (div4_root),
        .clear (pointer_clear),
        .d     (read_pointer_gray),
        .q     (read_gray_seen)
    );

    sbc_sync #(.WIDTH(4)) u_length_read_sync (
        .clk   (div4_root),
        .clear (pointer_clear),
        .d     (length_read_gray),
        .q     (length_gray_seen)
    );

    reg [8:0] read_binary;
    reg [3:0] length_read_binary;
    reg [8:0] read_pointer;
    reg [3:0] length_read_pointer;
    integer   shift;

    always @* begin
        read_binary = read_gray_seen;
        for (shift = 1; shift < 9; shift = shift + 1)
            read_binary = read_binary ^ (read_gray_seen >> shift);
        length_read_binary = length_gray_seen;
        for (shift = 1; shift < 4; shift = shift + 1)
            length_read_binary = length_read_binary ^ (length_gray_seen >> shift);
    end

    always @(posedge div4_root) begin
        read_pointer <= read_binary;
        length_read_pointer <= length_read_binary;
    end

    // flush handshake
    wire flush_clear = !div4_reset && (flush_state == FLUSH_REQUEST) && ack_seen;

    always @(posedge div4_root) begin
        if (div4_reset) begin
            flush_state <= FLUSH_REQUEST;
            flush_req <= 1'b1;
        end else begin
            case (flush_state)
                FLUSH_RUN: begin
                    if (demand_seen) begin
                        flush_state <= FLUSH_REQUEST;
                        flush_req <= 1'b1;
                    end
                end
                FLUSH_REQUEST: begin
                    if (ack_seen) begin
                        flush_state <= FLUSH_RELEASE;
                        flush_req <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_seen && demand_seen) begin
                        flush_state <= FLUSH_REQUEST;
                        flush_req <= 1'b1;
                    end else if (!ack_seen) begin
                        flush_state <= FLUSH_RUN;
                    end
                end
            endcase
        end
    end

    wire running = flush_state == FLUSH_RUN;

    // code word queue, {has word, end of frame, word}
    // entries alternate between an even and an odd bank, so the two entries
    // pushed or popped in one cycle always sit in different banks.
    reg [33:0] even_queue [0:7];
    reg [33:0] odd_queue [0:7];
    reg [3:0]  queue_head;
    reg [3:0]  queue_tail;
    reg [4:0]  queue_count;
    reg [1:0]  pop_count;

    wire       end_marker = code_end && (code_words == 2'd0);
    wire       two_words = code_words[1];
    wire [1:0] push_count = two_words ? 2'd2 : {1'b0, code_end | code_words[0]};
    wire [33:0] first_push = {!end_marker, code_end && !two_words, code_data[63:32]};
    wire [33:0] second_push = {1'b1, code_end, code_data[31:0]};
    wire [2:0] tail_row_next = queue_tail[3:1] + 3'd1;
    wire [2:0] head_row_next = queue_head[3:1] + 3'd1;

    always @(posedge div4_root) begin
        if (queue_tail[0]) begin
            if (push_count != 2'd0)
                odd_queue[queue_tail[3:1]] <= first_push;
            if (two_words)
                even_queue[tail_row_next] <= second_push;
        end else begin
            if (push_count != 2'd0)
                even_queue[queue_tail[3:1]] <= first_push;
            if (two_words)
                odd_queue[queue_tail[3:1]] <= second_push;
        end
    end

    always @(posedge div4_root) begin
        if (div4_reset) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            queue_head <= queue_head + {2'd0, pop_count};
            queue_tail <= queue_tail + {2'd0, push_count};
            queue_count <= queue_count + {3'd0, push_count} - {3'd0, pop_count};
        end
    end

    wire [33:0] even_entry = even_queue[queue_head[0] ? head_row_next : queue_head[3:1]];
    wire [33:0] odd_entry = odd_queue[queue_head[3:1]];
    wire [33:0] first_entry = queue_head[0] ? odd_entry : even_entry;
    wire [33:0] second_entry = queue_head[0] ? even_entry : odd_entry;
    wire        first_present = queue_count != 5'd0;
    wire        second_present = queue_count > 5'd1;
    wire        first_is_word = first_entry[33];
    wire        first_ends = first_entry[32];
    wire        second_is_word = second_entry[33];
    wire        second_ends = second_entry[32];

    // frame registers
    reg        toggle_taken;
    reg [3:0]  descriptor_pair;
    reg [7:0]  codes_left;
    reg [7:0]  frame_words;
    reg        half_written;
    reg        drop_pending;
    reg [8:0]  fill_address;
    reg [3:0]  length_lead;
    reg [1:0]  write_halves;

    wire frame_pending = frame_toggle != toggle_taken;

    // room and length entry check
    wire [8:0]  fill_now = fill_address - read_pointer;
    wire [9:0]  room = 10'd256 - {1'b0, fill_now};
    wire [16:0] need = ({1'b0, frame_length} + 17'd1) >> 1;
    wire        room_ok = need <= {7'd0, room};
    wire [3:0]  lengths_held = length_lead - length_read_pointer;
    wire        length_free = lengths_held != 4'd8;

    // header and side words
    wire [31:0] header_word3 = {frame_class, frame_bands, frame_threshold, frame_pool, 2'b00, drop_pending, frame_overrun};
    wire [4:0]  descriptor_total = 5'd4 + {1'b0, side_count};
    wire [4:0]  pair_index = {descriptor_pair, 1'b0};
    wire        pair_has_low = pair_index + 5'd1 < descriptor_total;
    wire        pair_is_last = pair_index + 5'd2 >= descriptor_total;
    reg  [63:0] descriptor_data;

    always @* begin
        case (descriptor_pair)
            4'd0: descriptor_data = {SYNC_WORD, frame_number, frame_length};
            4'd1: descriptor_data = {frame_mask, header_word3};
            4'd2: descriptor_data = side_words[319:256];
            4'd3: descriptor_data = side_words[255:192];
            4'd4: descriptor_data = side_words[191:128];
            4'd5: descriptor_data = side_words[127:64];
            4'd6: descriptor_data = side_words[63:0];
            default: descriptor_data = 64'd0;
        endcase
    end

    // write decision
    reg [1:0]  frame_state_next;
    reg        write_now;
    reg [1:0]  halves_next;
    reg [63:0] write_data;
    reg [1:0]  words_added;
    reg        frame_start;
    reg        frame_drop;
    reg        frame_done;

    always @* begin
        frame_state_next = frame_state;
        pop_count = 2'd0;
        write_now = 1'b0;
        halves_next = 2'b11;
        write_data = descriptor_data;
        words_added = 2'd0;
        frame_start = 1'b0;
        frame_drop = 1'b0;
        frame_done = 1'b0;

        if (!div4_reset) begin
            case (frame_state)
                FRAME_IDLE: begin
                    if (frame_pending && running && room_ok && length_free) begin
                        frame_start = 1'b1;
                        frame_state_next = FRAME_DESCRIPTOR;
                    end else if (frame_pending) begin
                        frame_drop = 1'b1;
                        frame_state_next = FRAME_DISCARD;
                    end
                end

                FRAME_DESCRIPTOR: begin
                    if (!running) begin
                        frame_drop = 1'b1;
                        frame_state_next = FRAME_DISCARD;
                    end else begin
                        write_now = 1'b1;
                        halves_next = {1'b1, pair_has_low};
                        words_added = pair_has_low ? 2'd2 : 2'd1;
                        if (pair_is_last)
                            frame_state_next = FRAME_CODES;
                    end
                end

                FRAME_CODES: begin
                    write_data = {first_entry[31:0], first_entry[31:0]};
                    if (!running) begin
                        frame_drop = 1'b1;
                        frame_state_next = FRAME_DISCARD;
                    end else if (first_present) begin
                        pop_count = 2'd1;
                        if (!first_is_word || codes_left == 8'd0) begin
                            frame_done = first_ends;
                        end else if (!half_written && second_present && second_is_word && !first_ends && codes_left > 8'd1) begin
                            pop_count = 2'd2;
                            write_now = 1'b1;
                            write_data = {first_entry[31:0], second_entry[31:0]};
                            words_added = 2'd2;
                            frame_done = second_ends;
                        end else begin
                            write_now = 1'b1;
                            halves_next = {!half_written, half_written};
                            words_added = 2'd1;
                            frame_done = first_ends;
                        end
                        if (frame_done)
                            frame_state_next = FRAME_IDLE;
                    end
                end

                default: begin
                    if (first_present && !first_ends && second_present) begin
                        pop_count = 2'd2;
                        if (second_ends)
                            frame_state_next = FRAME_IDLE;
                    end else if (first_present) begin
                        pop_count = 2'd1;
                        if (first_ends)
                            frame_state_next = FRAME_IDLE;
                    end
                end
            endcase
        end
    end

    // a word is complete once its low half is written, or when the frame ends
    // after a high half.
    wire single_half = write_now && (halves_next != 2'b11);
    wire half_after = half_written ^ single_half;
    wire word_step = (write_now && halves_next[0]) || (frame_done && half_after);
    wire [7:0] length_value = frame_words + {6'd0, words_added};

    always @(posedge div4_root) begin
        if (div4_reset) begin
            frame_state <= FRAME_IDLE;
            toggle_taken <= frame_toggle;
            half_written <= 1'b0;
        end else begin
            frame_state <= frame_state_next;
            if (frame_state == FRAME_IDLE)
                toggle_taken <= frame_toggle;
            if (flush_clear || frame_done)
                half_written <= 1'b0;
            else
                half_written <= half_after;
        end
    end

    always @(posedge div4_root) begin
        if (frame_start) begin
            descriptor_pair <= 4'd0;
            codes_left <= code_count;
            frame_words <= 8'd0;
        end else begin
            if (frame_state == FRAME_DESCRIPTOR)
                descriptor_pair <= descriptor_pair + 4'd1;
            if (frame_state == FRAME_CODES)
                codes_left <= codes_left - {6'd0, words_added};
            frame_words <= length_value;
        end
    end

    // buffer write port
    always @(posedge div4_root) begin
        if (div4_reset)
            obuf_write_enable <= 1'b0;
        else
            obuf_write_enable <= write_now;
        if (write_now) begin
            obuf_write_address <= fill_address[7:0];
            obuf_write_data <= write_data;
            write_halves <= halves_next;
        end
    end

    assign obuf_write_mask = {{32{write_halves[1]}}, {32{write_halves[0]}}};

    // The length entry is decoded rather than indexed, because the simulation
    // of a variable part-select on the left after Yosys loses the written bits.
    integer length_entry;

    // the pointers are cleared by the flush and not by div4_reset, because the
    // link side may still be sampling them and a gray pointer must not jump.
    always @(posedge div4_root) begin
        if (flush_clear) begin
            fill_address <= 9'd0;
            write_pointer_gray <= 9'd0;
            length_lead <= 4'd0;
            length_pointer_gray <= 4'd0;
        end else begin
            if (word_step)
                fill_address <= fill_address + 9'd1;
            write_pointer_gray <= fill_address ^ {1'b0, fill_address[8:1]};
            if (frame_done) begin
                length_lead <= length_lead + 4'd1;
                for (length_entry = 0; length_entry < 8; length_entry = length_entry + 1) begin
                    if (length_lead[2:0] == length_entry)
                        frame_lengths[length_entry * 8 +: 8] <= length_value;
                end
            end
            length_pointer_gray <= length_lead ^ {1'b0, length_lead[3:1]};
        end
    end

    // counters and fill for sbc_alloc
    always @(posedge div4_root) begin
        if (div4_reset) begin
            frames_written <= 16'd0;
            frames_dropped <= 16'd0;
            drop_pending <= 1'b0;
            buffer_fill <= 9'd0;
        end else begin
            if (frame_drop) begin
                frames_dropped <= frames_dropped + 16'd1;
                drop_pending <= 1'b1;
            end else if (frame_done) begin
                frames_written <= frames_written + 16'd1;
                drop_pending <= 1'b0;
            end
            if (running)
                buffer_fill <= fill_now;
        end
    end

endmodule
