module sbc_clocks (
    input  core_clk,
    input  link_clk,
    input  hclk,
    input  scan_clk,
    input  test_mode,
    input  scan_en,
    input  core_rst_n,
    input  link_rst_n,
    input  window_enable,
    input  transform_enable,
    output core_root,
    output div2_root,
    output div4_root,
    output link_root,
    output hclk_root,
    output window_clk,
    output transform_clk,
    output core_reset,
    output div2_reset,
    output div4_reset,
    output link_reset,
    output div2_launch,
    output div4_launch,
    output div4_launch_div2
);

    // undivided roots
    sbc_clock_mux u_core_mux (
        .clk0   (core_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (core_root)
    );

    sbc_clock_mux u_link_mux (
        .clk0   (link_clk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (link_root)
    );

    sbc_clock_mux u_hclk_mux (
        .clk0   (hclk),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (hclk_root)
    );

    // core reset synchronizer
    wire reset_request;

    sbc_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk   (core_root),
        .clear (1'b0),
        .d     (~core_rst_n),
        .q     (reset_request)
    );

    // the dividers run for 16 core cycles of reset, then stop low. once the
    // request has fallen they stop for one more cycle and run 16 with the
    // reset still held, so that both divided domains take it after any
    // power-up state of these registers, div4_reset is a level that hclk
    // samples, and the release comes at the same divider phase every time.
    reg        core_reset_q;
    reg [15:0] reset_age;
    reg [15:0] release_age;

    wire hold_dividers = core_reset_q & reset_age[15] & ~release_age[0];

    always @(posedge core_root) begin
        if (reset_request) begin
            core_reset_q <= 1'b1;
            reset_age <= {reset_age[14:0], 1'b1};
            release_age <= 16'b0;
        end else if (core_reset_q && !reset_age[15]) begin
            reset_age <= {reset_age[14:0], 1'b1};
        end else if (core_reset_q && !release_age[15]) begin
            release_age <= {release_age[14:0], 1'b1};
        end else begin
            core_reset_q <= 1'b0;
            reset_age <= 16'b0;
            release_age <= 16'b0;
        end
    end

    assign core_reset = core_reset_q;

    // dividers
    reg div2_clock;
    reg div4_clock;

    always @(posedge core_root) begin
        if (hold_dividers) begin
            div2_clock <= 1'b0;
            div4_clock <= 1'b0;
        end else begin
            div2_clock <= ~div2_clock;
            if (!div2_clock)
                div4_clock <= ~div4_clock;
        end
    end

    // core-side phase replicas
    reg div2_phase;
    reg div4_phase;
    reg div4_rising;

    always @(posedge core_root) begin
        if (hold_dividers) begin
            div2_phase <= 1'b0;
            div4_phase <= 1'b0;
            div4_rising <= 1'b0;
        end else begin
            div2_phase <= ~div2_phase;
            if (!div2_phase)
                div4_phase <= ~div4_phase;
            div4_rising <= ~div2_phase & ~div4_phase;
        end
    end

    assign div2_launch = div2_phase;
    assign div4_launch = div4_rising;

    // divided roots
    wire div2_bypass;
    wire div4_bypass;

    sbc_clocks_delay u_div2_delay (
        .clk_in  (core_root),
        .clk_out (div2_bypass)
    );

    sbc_clocks_delay u_div4_delay (
        .clk_in  (core_root),
        .clk_out (div4_bypass)
    );

    sbc_clock_mux u_div2_mux (
        .clk0   (div2_clock),
        .clk1   (div2_bypass),
        .select (test_mode),
        .clk    (div2_root)
    );

    sbc_clock_mux u_div4_mux (
        .clk0   (div4_clock),
        .clk1   (div4_bypass),
        .select (test_mode),
        .clk    (div4_root)
    );

    // the divided resets release one core cycle after core_reset, so both
    // divided domains also take their reset on the first edge after the
    // dividers restart, whatever state the dividers had before the hold. like
    // any core to divided signal it changes only between divided edges.
    reg divided_reset;

    always @(posedge core_root) begin
        if (div2_phase | hold_dividers)
            divided_reset <= core_reset_q;
    end

    reg div2_reset_q;
    reg div4_launch_div2_q;

    always @(posedge div2_root) begin
        div2_reset_q <= divided_reset;
        if (divided_reset)
            div4_launch_div2_q <= 1'b1;
        else
            div4_launch_div2_q <= ~div4_launch_div2_q;
    end

    assign div2_reset = div2_reset_q;
    assign div4_launch_div2 = div4_launch_div2_q;

    reg div4_reset_q;

    always @(posedge div4_root) begin
        div4_reset_q <= divided_reset;
    end

    assign div4_reset = div4_reset_q;

    // link reset synchronizer
    sbc_sync #(.WIDTH(1)) u_link_reset_sync (
        .clk   (link_root),
        .clear (1'b0),
        .d     (~link_rst_n),
        .q     (link_reset)
    );

    // bank clock gates
    sbc_clock_gate u_window_gate (
        .clk         (core_root),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    sbc_clock_gate u_transform_gate (
        .clk         (core_root),
        .enable      (transform_enable),
        .test_enable (scan_en),
        .gated_clk   (transform_clk)
    );

endmodule
