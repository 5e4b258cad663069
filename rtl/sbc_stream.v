module sbc_stream (
    input  wire          link_root,
    input  wire          scan_en,
    input  wire          link_reset,
    input  wire          div4_root,

    input  wire          obuf_write_enable,
    input  wire [7:0]    obuf_write_address,
    input  wire [63:0]   obuf_write_data,
    input  wire [63:0]   obuf_write_mask,
    input  wire [8:0]    write_pointer_gray,
    input  wire [3:0]    length_pointer_gray,
    input  wire [63:0]   frame_lengths,
    input  wire          flush_req,

    output reg  [8:0]    read_pointer_gray,
    output reg  [3:0]    length_read_gray,
    output reg           flush_ack,
    output reg           link_flush_req,

    output reg  [31:0]   m_axis_tdata,
    output reg           m_axis_tvalid,
    output reg           m_axis_tlast,
    input  wire          m_axis_tready
);

    localparam [1:0] LINK_RUN = 2'd0;
    localparam [1:0] LINK_DEMAND = 2'd1;
    localparam [1:0] LINK_FINISH = 2'd2;
    localparam [1:0] LINK_ACK = 2'd3;

    reg [1:0] link_state;
    reg       frame_active;

    // packer side handshake
    wire flush_seen;

    sbc_sync #(.WIDTH(1)) u_flush_sync (
        .clk   (link_root),
        .clear (link_reset),
        .d     (flush_req),
        .q     (flush_seen)
    );

    // write pointers from div4_clk
    wire       pointer_clear = link_reset | (link_state != LINK_RUN);
    wire [8:0] write_gray_seen;
    wire [3:0] length_gray_seen;

    sbc_sync #(.WIDTH(9)) u_write_pointer_sync (
        .clk   (link_root),
        .clear (pointer_clear),
        .d     (write_pointer_gray),
        .q     (write_gray_seen)
    );

    sbc_sync #(.WIDTH(4)) u_length_write_sync (
        .clk   (link_root),
        .clear (pointer_clear),
        .d     (length_pointer_gray),
        .q     (length_gray_seen)
    );

    reg [8:0] write_binary;
    reg [3:0] length_write_binary;
    reg [8:0] write_pointer;
    reg [3:0] length_write_pointer;
    integer   shift;

    always @* begin
        write_binary = write_gray_seen;
        for (shift = 1; shift < 9; shift = shift + 1)
            write_binary = write_binary ^ (write_gray_seen >> shift);
        length_write_binary = length_gray_seen;
        for (shift = 1; shift < 4; shift = shift + 1)
            length_write_binary = length_write_binary ^ (length_gray_seen >> shift);
    end

    always @(posedge link_root) begin
        write_pointer <= write_binary;
        length_write_pointer <= length_write_binary;
    end

    // flush handshake
    // after a link reset the pointers stay where they are until flush_req is
    // seen, because the packer samples them until then.
    wire flush_clear = !link_reset && (((link_state == LINK_FINISH) && !frame_active) || ((link_state == LINK_DEMAND) && flush_seen));

    always @(posedge link_root) begin
        if (link_reset) begin
            link_state <= LINK_DEMAND;
            link_flush_req <= 1'b1;
            flush_ack <= 1'b0;
        end else begin
            case (link_state)
                LINK_RUN: begin
                    if (flush_seen)
                        link_state <= LINK_FINISH;
                end
                LINK_DEMAND, LINK_FINISH: begin
                    if (flush_clear) begin
                        link_state <= LINK_ACK;
                        link_flush_req <= 1'b0;
                        flush_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!flush_seen) begin
                        link_state <= LINK_RUN;
                        flush_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // frame start
    reg  [8:0] read_pointer;
    reg  [3:0] length_read_pointer;

    wire [7:0] next_length = frame_lengths[{length_read_pointer[2:0], 3'b000} +: 8];
    wire [8:0] next_need = ({1'b0, next_length} + 9'd1) >> 1;
    wire [8:0] words_held = write_pointer - read_pointer;
    wire       length_held = length_write_pointer != length_read_pointer;
    wire       frame_start = !link_reset && (link_state == LINK_RUN) && !flush_seen && !frame_active && length_held && (words_held >= next_need);

    // buffer read, word register, port register
    reg  [7:0]  read_remaining;
    reg  [7:0]  send_remaining;
    reg         frame_odd;
    reg         read_pending;
    reg         read_single;
    reg         read_bank;
    reg  [63:0] read_word;
    reg         high_valid;
    reg         low_valid;
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;

    wire output_free = !m_axis_tvalid || m_axis_tready;
    wire word_take = output_free && (high_valid || low_valid);
    wire word_load = read_pending && ((!high_valid && !low_valid) || (word_take && !(high_valid && low_valid)));
    wire read_now = !link_reset && frame_active && (read_remaining != 8'd0) && !read_pending;
    wire frame_end = m_axis_tvalid && m_axis_tready && m_axis_tlast;

    sbc_ram_2p128x64 u_obuf_ram0 (
        .test_enable  (scan_en),
        .write_clk    (div4_root),
        .write_enable (obuf_write_enable & ~obuf_write_address[7]),
        .write_addr   (obuf_write_address[6:0]),
        .write_data   (obuf_write_data),
        .write_mask   (obuf_write_mask),
        .read_clk     (link_root),
        .read_enable  (read_now & ~read_pointer[7]),
        .read_addr    (read_pointer[6:0]),
        .read_data    (bank0_data)
    );

    sbc_ram_2p128x64 u_obuf_ram1 (
        .test_enable  (scan_en),
        .write_clk    (div4_root),
        .write_enable (obuf_write_enable & obuf_write_address[7]),
        .write_addr   (obuf_write_address[6:0]),
        .write_data   (obuf_write_data),
        .write_mask   (obuf_write_mask),
        .read_clk     (link_root),
        .read_enable  (read_now & read_pointer[7]),
        .read_addr    (read_pointer[6:0]),
        .read_data    (bank1_data)
    );

    always @(posedge link_root) begin
        if (link_reset) begin
            frame_active <= 1'b0;
            read_pending <= 1'b0;
            high_valid <= 1'b0;
            low_valid <= 1'b0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else begin
            if (frame_start)
                frame_active <= 1'b1;
            else if (frame_end)
                frame_active <= 1'b0;

            if (read_now) begin
                read_pending <= 1'b1;
                read_single <= frame_odd && (read_remaining == 8'd1);
                read_bank <= read_pointer[7];
            end else if (word_load) begin
                read_pending <= 1'b0;
            end

            if (word_load) begin
                high_valid <= 1'b1;
                low_valid <= !read_single;
            end else if (word_take && high_valid) begin
                high_valid <= 1'b0;
            end else if (word_take) begin
                low_valid <= 1'b0;
            end

            if (output_free) begin
                m_axis_tvalid <= word_take;
                if (word_take)
                    m_axis_tlast <= send_remaining == 8'd1;
            end
        end
    end

    always @(posedge link_root) begin
        if (frame_start) begin
            read_remaining <= next_need[7:0];
            send_remaining <= next_length;
            frame_odd <= next_length[0];
        end else begin
            if (read_now)
                read_remaining <= read_remaining - 8'd1;
            if (word_take)
                send_remaining <= send_remaining - 8'd1;
        end
        if (word_load)
            read_word <= read_bank ? bank1_data : bank0_data;
        if (word_take)
            m_axis_tdata <= high_valid ? read_word[63:32] : read_word[31:0];
    end

    wire [8:0] read_pointer_next = read_pointer + 9'd1;
    wire [3:0] length_read_next = length_read_pointer + 4'd1;

    // read pointers, cleared only by the flush
    always @(posedge link_root) begin
        if (flush_clear) begin
            read_pointer <= 9'd0;
            read_pointer_gray <= 9'd0;
            length_read_pointer <= 4'd0;
            length_read_gray <= 4'd0;
        end else begin
            if (read_now) begin
                read_pointer <= read_pointer_next;
                read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[8:1]};
            end
            if (frame_start) begin
                length_read_pointer <= length_read_next;
                length_read_gray <= length_read_next ^ {1'b0, length_read_next[3:1]};
            end
        end
    end

endmodule
