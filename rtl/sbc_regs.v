module sbc_regs (
    input             hclk,
    input             hresetn,

    input             ahb_hsel,
    input      [15:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input             ahb_hready,
    input      [31:0] ahb_hwdata,
    output reg [31:0] ahb_hrdata,
    output            ahb_hreadyout,
    output            ahb_hresp,
    output            irq,

    input             core_rst_n,
    input             div4_reset,

    output reg        cfg_req,
    output reg [12:0] cfg_budget,
    output reg [8:0]  cfg_target,
    output reg [2:0]  cfg_gain,
    output reg [23:0] cfg_bias,
    output reg        cfg_active_set,
    input             cfg_ack,

    output reg        map_req,
    output reg        map_write,
    output reg [7:0]  map_addr,
    output reg [33:0] map_wdata,
    input             map_ack,
    input      [33:0] map_rdata,

    output reg        coef_req,
    output reg        coef_write,
    output reg [6:0]  coef_addr,
    output reg [63:0] coef_wdata,
    input             coef_ack,
    input      [63:0] coef_rdata,

    output reg        swap_req,
    input             swap_ack,

    input             status_req,
    input      [15:0] status_frames,
    input      [15:0] status_dropped,
    input      [15:0] status_overruns,
    input      [8:0]  status_fill,
    input             status_active_set,
    input      [2:0]  status_events,
    output reg        status_ack
);

    localparam [31:0] BLOCK_ID = 32'h53420001;

    localparam [3:0] REG_ID             = 4'h0;
    localparam [3:0] REG_CTRL           = 4'h1;
    localparam [3:0] REG_STATUS         = 4'h2;
    localparam [3:0] REG_BUDGET         = 4'h3;
    localparam [3:0] REG_RATE           = 4'h4;
    localparam [3:0] REG_CLASS_BIAS     = 4'h5;
    localparam [3:0] REG_MAP_CLASS      = 4'h6;
    localparam [3:0] REG_MAP_READ_CLASS = 4'h7;
    localparam [3:0] REG_FRAMES         = 4'h8;
    localparam [3:0] REG_DROPPED        = 4'h9;
    localparam [3:0] REG_OVERRUNS       = 4'hA;
    localparam [3:0] REG_FILL           = 4'hB;

    localparam [2:0] PHASE_IDLE   = 3'd0;
    localparam [2:0] PHASE_MAP    = 3'd1;
    localparam [2:0] PHASE_COEF   = 3'd2;
    localparam [2:0] PHASE_CTRL   = 3'd3;
    localparam [2:0] PHASE_ERROR  = 3'd4;

    // crossings into hclk
    wire core_in_reset;
    wire div4_in_reset;
    wire cfg_ack_sync;
    wire map_ack_sync;
    wire coef_ack_sync;
    wire swap_ack_sync;
    wire status_req_sync;

    sbc_sync #(.WIDTH(7)) u_sync (
        .clk   (hclk),
        .clear (~hresetn),
        .d     ({~core_rst_n, div4_reset, cfg_ack, map_ack, coef_ack, swap_ack, status_req}),
        .q     ({core_in_reset, div4_in_reset, cfg_ack_sync, map_ack_sync, coef_ack_sync, swap_ack_sync, status_req_sync})
    );

    // requests wait after hresetn until a far side that missed the abandoned
    // request has seen it low, so a late ack is never taken for a new one
    reg [3:0] quiet_count;
    wire      quiet = &quiet_count;

    always @(posedge hclk) begin
        if (!hresetn)
            quiet_count <= 4'd0;
        else if (!quiet)
            quiet_count <= quiet_count + 4'd1;
    end

    // core down flag
    reg core_down;
    reg core_down_reset_seen;
    reg configured;

    always @(posedge hclk) begin
        if (!hresetn) begin
            core_down <= 1'b0;
            core_down_reset_seen <= 1'b0;
        end else if (core_in_reset || div4_in_reset) begin
            core_down <= 1'b1;
            if (div4_in_reset)
                core_down_reset_seen <= 1'b1;
        end else if (core_down && core_down_reset_seen) begin
            core_down <= 1'b0;
            core_down_reset_seen <= 1'b0;
        end
    end

    wire status_core_down = core_down | ~configured;

    // register file
    reg [2:0]  irq_enable;
    reg [2:0]  sticky;
    reg [12:0] budget;
    reg [8:0]  target;
    reg [2:0]  gain;
    reg [23:0] class_bias;
    reg [1:0]  map_class;
    reg [1:0]  map_read_class;
    reg [15:0] frames;
    reg [15:0] dropped;
    reg [15:0] overruns;
    reg [8:0]  fill;
    reg        swap_pending;
    reg        active_set;
    reg [31:0] coef_stage;

    // address and data phase
    reg [2:0]  phase;
    reg        ready;
    reg        error;
    reg        register_write;
    reg [15:2] address;
    reg        write;
    reg [31:0] read_data;
    reg [3:0]  abandon_wait;

    assign ahb_hreadyout = ready;
    assign ahb_hresp = error;

    wire accept = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire bad_size = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00;
    wire in_registers = ahb_haddr[15:6] == 10'd0;
    wire in_map = ahb_haddr[15:10] == 6'b000001;
    wire in_coef = ahb_haddr[15:10] == 6'b000100;
    wire ctrl_address = in_registers && ahb_haddr[5:2] == REG_CTRL;

    wire held_in_registers = address[15:6] == 10'd0;
    wire held_in_map = address[15:10] == 6'b000001;
    wire held_in_coef = address[15:10] == 6'b000100;
    wire [3:0] held_register = address[5:2];

    wire write_registers = register_write && held_in_registers;
    wire write_ctrl = write_registers && held_register == REG_CTRL;
    wire write_status = write_registers && held_register == REG_STATUS;
    wire write_budget = write_registers && held_register == REG_BUDGET;
    wire write_rate = write_registers && held_register == REG_RATE;
    wire write_class_bias = write_registers && held_register == REG_CLASS_BIAS;
    wire write_map_class = write_registers && held_register == REG_MAP_CLASS;
    wire write_coef_stage = register_write && held_in_coef;

    wire [23:0] new_class_bias = {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};

    wire map_done = map_req & map_ack_sync;
    wire coef_done = coef_req & coef_ack_sync;

    always @(posedge hclk) begin
        if (!hresetn) begin
            phase <= PHASE_IDLE;
            ready <= 1'b1;
            error <= 1'b0;
            register_write <= 1'b0;
            map_req <= 1'b0;
            coef_req <= 1'b0;
        end else begin
            register_write <= 1'b0;

            case (phase)
                PHASE_IDLE: begin
                    error <= 1'b0;
                    abandon_wait <= 4'd8;
                    if (accept) begin
                        address <= ahb_haddr[15:2];
                        write <= ahb_hwrite;
                        if (bad_size) begin
                            phase <= PHASE_ERROR;
                            ready <= 1'b0;
                            error <= 1'b1;
                        end else if ((in_map || in_coef) && status_core_down) begin
                            phase <= PHASE_ERROR;
                            ready <= 1'b0;
                            error <= 1'b1;
                        end else if (in_coef && ahb_hwrite && swap_pending) begin
                            phase <= PHASE_ERROR;
                            ready <= 1'b0;
                            error <= 1'b1;
                        end else if (in_map) begin
                            phase <= PHASE_MAP;
                            ready <= 1'b0;
                        end else if (in_coef && !(ahb_hwrite && !ahb_haddr[2])) begin
                            phase <= PHASE_COEF;
                            ready <= 1'b0;
                        end else if (ctrl_address && ahb_hwrite && status_core_down) begin
                            phase <= PHASE_CTRL;
                            ready <= 1'b0;
                        end else begin
                            register_write <= ahb_hwrite;
                        end
                    end
                end

                // a swap request is refused while the core is down, which is
                // only known from the data, so this write takes one wait state
                PHASE_CTRL: begin
                    if (ahb_hwdata[0]) begin
                        phase <= PHASE_ERROR;
                        error <= 1'b1;
                    end else begin
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end
                end

                // a request already raised when the core goes down may have
                // been written by the far side before its reset, so its
                // acknowledge is awaited for a few cycles before the ERROR
                PHASE_MAP: begin
                    if (map_done) begin
                        map_req <= 1'b0;
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end else if (core_down && (!map_req || abandon_wait == 4'd0)) begin
                        map_req <= 1'b0;
                        phase <= PHASE_ERROR;
                        error <= 1'b1;
                    end else if (core_down) begin
                        abandon_wait <= abandon_wait - 4'd1;
                    end else if (!map_req && !map_ack_sync && quiet) begin
                        map_req <= 1'b1;
                    end
                end

                PHASE_COEF: begin
                    if (coef_done) begin
                        coef_req <= 1'b0;
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end else if (core_down && (!coef_req || abandon_wait == 4'd0)) begin
                        coef_req <= 1'b0;
                        phase <= PHASE_ERROR;
                        error <= 1'b1;
                    end else if (core_down) begin
                        abandon_wait <= abandon_wait - 4'd1;
                    end else if (!coef_req && !coef_ack_sync && quiet) begin
                        coef_req <= 1'b1;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                    ready <= 1'b1;
                end
            endcase
        end
    end

    // held request buses
    always @(posedge hclk) begin
        if (phase == PHASE_MAP && !map_req && !map_ack_sync) begin
            map_write <= write;
            map_addr <= address[9:2];
            map_wdata <= {map_class, ahb_hwdata};
        end

        if (phase == PHASE_COEF && !coef_req && !coef_ack_sync) begin
            coef_write <= write;
            coef_addr <= address[9:3];
            coef_wdata <= {ahb_hwdata, coef_stage};
        end

        if (map_done)
            read_data <= map_rdata[31:0];
        else if (coef_done)
            read_data <= address[2] ? coef_rdata[63:32] : coef_rdata[31:0];

        if (write_coef_stage)
            coef_stage <= ahb_hwdata;
    end

    // read data
    always @(*) begin
        ahb_hrdata = 32'd0;
        if (held_in_map || held_in_coef) begin
            ahb_hrdata = read_data;
        end else if (held_in_registers) begin
            case (held_register)
                REG_ID:             ahb_hrdata = BLOCK_ID;
                REG_CTRL:           ahb_hrdata[10:8] = irq_enable;
                REG_STATUS:         ahb_hrdata = {21'd0, sticky, 5'd0, status_core_down, active_set, swap_pending};
                REG_BUDGET:         ahb_hrdata[12:0] = budget;
                REG_RATE:           ahb_hrdata = {13'd0, gain, 7'd0, target};
                REG_CLASS_BIAS:     ahb_hrdata = {2'd0, class_bias[23:18], 2'd0, class_bias[17:12], 2'd0, class_bias[11:6], 2'd0, class_bias[5:0]};
                REG_MAP_CLASS:      ahb_hrdata[1:0] = map_class;
                REG_MAP_READ_CLASS: ahb_hrdata[1:0] = map_read_class;
                REG_FRAMES:         ahb_hrdata[15:0] = frames;
                REG_DROPPED:        ahb_hrdata[15:0] = dropped;
                REG_OVERRUNS:       ahb_hrdata[15:0] = overruns;
                REG_FILL:           ahb_hrdata[8:0] = fill;
                default:            ahb_hrdata = 32'd0;
            endcase
        end
    end

    // settings and configuration channel
    reg config_dirty;

    wire settings_change = (write_budget && ahb_hwdata[12:0] != budget)
                         || (write_rate && (ahb_hwdata[8:0] != target || ahb_hwdata[18:16] != gain))
                         || (write_class_bias && new_class_bias != class_bias);

    reg  active_known;
    wire config_start = config_dirty && !cfg_req && !cfg_ack_sync && !core_down && active_known && quiet;
    wire config_done = cfg_req & cfg_ack_sync;

    always @(posedge hclk) begin
        if (!hresetn) begin
            budget <= 13'd2048;
            target <= 9'd0;
            gain <= 3'd0;
            class_bias <= 24'd0;
            map_class <= 2'd0;
            irq_enable <= 3'd0;
            config_dirty <= 1'b1;
            cfg_req <= 1'b0;
            configured <= 1'b0;
        end else begin
            if (write_budget)
                budget <= ahb_hwdata[12:0];
            if (write_rate) begin
                target <= ahb_hwdata[8:0];
                gain <= ahb_hwdata[18:16];
            end
            if (write_class_bias)
                class_bias <= new_class_bias;
            if (write_map_class)
                map_class <= ahb_hwdata[1:0];
            if (write_ctrl)
                irq_enable <= ahb_hwdata[10:8];
            if (phase == PHASE_CTRL && !ahb_hwdata[0])
                irq_enable <= ahb_hwdata[10:8];

            if (config_start) begin
                cfg_req <= 1'b1;
                config_dirty <= 1'b0;
            end
            if (config_done) begin
                cfg_req <= 1'b0;
                configured <= 1'b1;
            end
            if (settings_change)
                config_dirty <= 1'b1;
            if (core_down) begin
                cfg_req <= 1'b0;
                config_dirty <= 1'b1;
                configured <= 1'b0;
            end
        end
    end

    always @(posedge hclk) begin
        if (config_start) begin
            cfg_budget <= budget;
            cfg_target <= target;
            cfg_gain <= gain;
            cfg_bias <= class_bias;
            cfg_active_set <= active_set;
        end
    end

    // swap channel
    reg swap_target;
    wire swap_done = swap_req & swap_ack_sync;
    wire swap_start = swap_pending && !swap_req && !swap_ack_sync && !core_down && quiet;

    always @(posedge hclk) begin
        if (!hresetn) begin
            swap_pending <= 1'b0;
            swap_req <= 1'b0;
        end else begin
            if (swap_start)
                swap_req <= 1'b1;
            if (swap_done) begin
                swap_req <= 1'b0;
                swap_pending <= 1'b0;
            end
            if (write_ctrl && ahb_hwdata[0])
                swap_pending <= 1'b1;
            if (core_down) begin
                swap_req <= 1'b0;
                swap_pending <= 1'b0;
            end
        end
    end

    always @(posedge hclk) begin
        if (swap_start)
            swap_target <= ~active_set;
    end

    // status channel and active set copy
    // a status transfer is taken only once the core's reset state is known
    // after hresetn, because a far side that has not yet been reset at
    // power-up can offer any value
    wire status_take = status_req_sync & ~status_ack & quiet;
    wire [2:0] sticky_kept = write_status ? sticky & ~ahb_hwdata[10:8] : sticky;

    // swap done is set by the swap acknowledge itself, so that it is visible
    // no later than the fall of SWAP_PENDING; the status copy of it arrives a
    // transfer later and is not used.
    wire [2:0] status_sticky = status_take ? {1'b0, status_events[1:0]} : 3'd0;
    wire [2:0] sticky_next = sticky_kept | status_sticky | {swap_done, 2'b00};
    reg [1:0] active_skip;
    reg       active_first;

    // a status snapshot may predate a swap or a configuration that the core
    // has already taken, so the copy ignores the next two transfers after
    // either acknowledge unless a transfer reports the swap itself. after
    // hresetn the first transfer is not used for the set either, because the
    // core can make a swap as its request is dropped, after that snapshot.
    always @(posedge hclk) begin
        if (!hresetn) begin
            status_ack <= 1'b0;
            sticky <= 3'd0;
            frames <= 16'd0;
            dropped <= 16'd0;
            overruns <= 16'd0;
            fill <= 9'd0;
            map_read_class <= 2'd0;
            active_set <= 1'b0;
            active_known <= 1'b0;
            active_first <= 1'b1;
            active_skip <= 2'd0;
        end else begin
            if (status_take)
                status_ack <= 1'b1;
            else if (!status_req_sync)
                status_ack <= 1'b0;

            sticky <= sticky_next;

            if (status_take && !core_down) begin
                frames <= status_frames;
                dropped <= status_dropped;
                overruns <= status_overruns;
                fill <= status_fill;
                if (!active_known) begin
                    active_first <= 1'b0;
                    if (!active_first) begin
                        active_set <= status_active_set;
                        active_known <= 1'b1;
                    end
                end else if (configured && (active_skip == 2'd0 || status_events[2])) begin
                    active_set <= status_active_set;
                end
                if (active_skip != 2'd0)
                    active_skip <= active_skip - 2'd1;
            end

            if (config_done)
                active_skip <= 2'd2;
            if (swap_done) begin
                active_set <= swap_target;
                active_skip <= 2'd2;
            end

            if (map_done && !map_write)
                map_read_class <= map_rdata[33:32];

            // the core restores whatever set is sent after its reset
            if (core_down) begin
                frames <= 16'd0;
                dropped <= 16'd0;
                overruns <= 16'd0;
                fill <= 9'd0;
                active_known <= 1'b1;
            end
        end
    end

    // interrupt
    reg irq_level;

    always @(posedge hclk) begin
        if (!hresetn)
            irq_level <= 1'b0;
        else
            irq_level <= |(sticky & irq_enable);
    end

    assign irq = irq_level;

endmodule
