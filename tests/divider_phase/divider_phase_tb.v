`timescale 1ns/1ps

module divider_phase_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam integer RESETS = 600;
    localparam integer SETTLE_CYCLES = 24;

    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg hclk = 1'b0;
    reg scan_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg link_rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #1.6 link_clk = ~link_clk;
    always #2.5 hclk = ~hclk;
    always #5.0 scan_clk = ~scan_clk;

    wire core_root;
    wire div2_root;
    wire div4_root;
    wire link_root;
    wire hclk_root;
    wire window_clk;
    wire transform_clk;
    wire core_reset;
    wire div2_reset;
    wire div4_reset;
    wire link_reset;
    wire div2_launch;
    wire div4_launch;
    wire div4_launch_div2;

    sbc_clocks dut (
        .core_clk         (core_clk),
        .link_clk         (link_clk),
        .hclk             (hclk),
        .scan_clk         (scan_clk),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .core_rst_n       (core_rst_n),
        .link_rst_n       (link_rst_n),
        .window_enable    (1'b0),
        .transform_enable (1'b0),
        .core_root        (core_root),
        .div2_root        (div2_root),
        .div4_root        (div4_root),
        .link_root        (link_root),
        .hclk_root        (hclk_root),
        .window_clk       (window_clk),
        .transform_clk    (transform_clk),
        .core_reset       (core_reset),
        .div2_reset       (div2_reset),
        .div4_reset       (div4_reset),
        .link_reset       (link_reset),
        .div2_launch      (div2_launch),
        .div4_launch      (div4_launch),
        .div4_launch_div2 (div4_launch_div2)
    );

    integer errors = 0;
    reg [8*96-1:0] first_error = "none";
    real first_error_time = 0.0;

    task fail(input [8*96-1:0] message);
        begin
            if (errors == 0) begin
                first_error = message;
                first_error_time = $realtime;
            end
            errors = errors + 1;
        end
    endtask

    // divided edges against the core edge
    // a two-state simulator settles the dividers at time zero, which is not
    // an edge, so the monitors start after it.
    real last_core_rise = -1.0;
    real last_div2_edge = -1.0;
    real last_div4_edge = -1.0;
    real shortest_pulse = 1.0e9;
    reg div2_known = 1'b0;
    reg div4_known = 1'b0;

    always @(posedge core_clk) begin
        last_core_rise = $realtime;
    end

    always @(div2_root) begin
        if ($realtime > 0.0) begin
            if (div2_root === 1'b0 || div2_root === 1'b1) begin
                if ($realtime != last_core_rise)
                    fail("div2_root changed away from a core_clk rising edge");
                if (div2_known) begin
                    if ($realtime - last_div2_edge < shortest_pulse)
                        shortest_pulse = $realtime - last_div2_edge;
                    if ($realtime - last_div2_edge < CORE_PERIOD - 0.0005)
                        fail("div2_root pulse shorter than one core period");
                end
                div2_known = 1'b1;
                last_div2_edge = $realtime;
            end else if (div2_known) begin
                fail("div2_root unknown after it was known");
            end
        end
    end

    always @(div4_root) begin
        if ($realtime > 0.0) begin
            if (div4_root === 1'b0 || div4_root === 1'b1) begin
                if ($realtime != last_core_rise)
                    fail("div4_root changed away from a core_clk rising edge");
                if (div4_known) begin
                    if ($realtime - last_div4_edge < shortest_pulse)
                        shortest_pulse = $realtime - last_div4_edge;
                    if ($realtime - last_div4_edge < CORE_PERIOD - 0.0005)
                        fail("div4_root pulse shorter than one core period");
                end
                div4_known = 1'b1;
                last_div4_edge = $realtime;
            end else if (div4_known) begin
                fail("div4_root unknown after it was known");
            end
        end
    end

    // divided resets seen on their own edges
    reg div2_reset_seen = 1'b0;
    reg div4_reset_seen = 1'b0;

    always @(posedge div2_root) begin
        if (div2_reset === 1'b1)
            div2_reset_seen = 1'b1;
    end

    always @(posedge div4_root) begin
        if (div4_reset === 1'b1)
            div4_reset_seen = 1'b1;
    end

    // settled samples after each core edge
    reg previous_core_reset = 1'bx;
    reg previous_div2 = 1'bx;
    reg previous_div4 = 1'bx;
    reg div2_rose;
    reg div4_rose;
    reg waiting_for_rise = 1'b0;
    integer cycles_since_release = 0;
    integer rise_latency = -1;
    integer releases = 0;
    integer settled_releases = 0;
    integer reset_starts = 0;

    always @(posedge core_clk) begin
        #0.1;
        div2_rose = previous_div2 === 1'b0 && div2_root === 1'b1;
        div4_rose = previous_div4 === 1'b0 && div4_root === 1'b1;

        if (previous_core_reset !== 1'b1 && core_reset === 1'b1) begin
            reset_starts = reset_starts + 1;
            div2_reset_seen = 1'b0;
            div4_reset_seen = 1'b0;
            waiting_for_rise = 1'b0;
        end

        if (previous_core_reset === 1'b1 && core_reset === 1'b0) begin
            releases = releases + 1;
            waiting_for_rise = 1'b1;
            cycles_since_release = 0;
        end else if (core_reset === 1'b0) begin
            cycles_since_release = cycles_since_release + 1;
        end

        if (waiting_for_rise && (div2_rose || div4_rose)) begin
            waiting_for_rise = 1'b0;
            if (!(div2_rose && div4_rose))
                fail("div2_root and div4_root did not rise together after release");
            if (rise_latency < 0)
                rise_latency = cycles_since_release;
            else if (cycles_since_release != rise_latency)
                fail("divided clocks rose at a different cycle after release");
        end

        if (core_reset === 1'b0 && cycles_since_release == SETTLE_CYCLES) begin
            settled_releases = settled_releases + 1;
            if (waiting_for_rise)
                fail("divided clocks did not start after release");
            if (!div2_reset_seen)
                fail("div2_reset never seen asserted on a div2 edge");
            if (!div4_reset_seen)
                fail("div4_reset never seen asserted on a div4 edge");
            if (div2_reset !== 1'b0 || div4_reset !== 1'b0)
                fail("divided resets still asserted after release");
        end

        // phase signals, once the divided clocks run
        if (core_reset === 1'b0 && rise_latency >= 0 && cycles_since_release >= rise_latency && !waiting_for_rise) begin
            if (div2_launch !== div2_rose)
                fail("div2_launch does not mark the div2 rising edge");
            if (div4_launch !== div4_rose)
                fail("div4_launch does not mark the div4 rising edge");
            if (div2_rose && div4_launch_div2 !== div4_rose)
                fail("div4_launch_div2 does not mark the div4 rising edge");
        end

        previous_core_reset = core_reset;
        previous_div2 = div2_root;
        previous_div4 = div4_root;
    end

    // stimulus
    integer seed = 1;
    integer start_seed;
    integer reset_index;
    integer choice;
    integer phase_target;
    integer phase_bin;
    integer phases_covered;
    integer long_pulses = 0;
    integer minimum_pulses = 0;
    integer short_gaps = 0;
    integer runt_pulses = 0;
    reg [7:0] phase_hit = 8'b0;
    real offset;
    real width;
    real gap;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        start_seed = seed;

        // power-up reset from an unknown divider state
        #150.3;
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;

        for (reset_index = 0; reset_index < RESETS; reset_index = reset_index + 1) begin
            choice = $unsigned($random(seed)) % 16;

            if (choice == 0) begin
                gap = 0.2 + ($unsigned($random(seed)) % 20000) / 1000.0;
                short_gaps = short_gaps + 1;
            end else begin
                gap = 40.0 + ($unsigned($random(seed)) % 400000) / 1000.0;
            end
            #(gap);

            // start at a chosen point of the div4 period when the dividers run
            if (choice != 0 && core_reset === 1'b0 && div4_known) begin
                phase_target = reset_index % 8;
                @(posedge div4_root);
                repeat (phase_target / 2) @(posedge core_clk);
                case (reset_index % 5)
                    0: offset = 0.0;
                    1: offset = 0.001;
                    2: offset = 0.499;
                    3: offset = 0.999;
                    default: offset = ($unsigned($random(seed)) % 1000) / 1000.0;
                endcase
                if (phase_target % 2)
                    offset = 0.5 + offset / 2.0;
                else
                    offset = offset / 2.0;
                #(offset);
                phase_hit[phase_target] = 1'b1;
            end

            core_rst_n = 1'b0;

            // a few pulses below the 100 ns minimum exercise the reset stretch
            case ($unsigned($random(seed)) % 8)
                0, 1: begin
                    width = 100.0;
                    minimum_pulses = minimum_pulses + 1;
                end
                2, 3: begin
                    width = 1000.0 + ($unsigned($random(seed)) % 2000000) / 1000.0;
                    long_pulses = long_pulses + 1;
                end
                4: begin
                    width = 0.3 + ($unsigned($random(seed)) % 15000) / 1000.0;
                    runt_pulses = runt_pulses + 1;
                end
                default: width = 100.0 + ($unsigned($random(seed)) % 300000) / 1000.0;
            endcase
            #(width);
            core_rst_n = 1'b1;
        end

        #200.0;

        phases_covered = 0;
        for (phase_bin = 0; phase_bin < 8; phase_bin = phase_bin + 1)
            phases_covered = phases_covered + phase_hit[phase_bin];
        if (phases_covered != 8)
            fail("not every divider phase was hit at reset assertion");
        if (settled_releases < RESETS / 2)
            fail("too few releases reached the settled check");

        if (errors == 0)
            $display("divider_phase: seed %0d, %0d pulses (%0d of 100 ns, %0d over 1 us, %0d under 16 ns, %0d after a gap under 21 ns), %0d core resets, %0d releases, div2 and div4 rise together %0d core cycle after every release, shortest divided pulse %0.3f ns, %0d/8 start phases: PASS",
                     start_seed, RESETS + 1, minimum_pulses, long_pulses, runt_pulses, short_gaps, reset_starts, releases,
                     rise_latency, shortest_pulse, phases_covered);
        else
            $display("divider_phase: seed %0d, %0d core resets, %0d releases, shortest divided pulse %0.3f ns, %0d errors, first at %0.3f ns: %0s: FAIL",
                     start_seed, reset_starts, releases, shortest_pulse, errors, first_error_time, first_error);
        if (errors != 0)
            $fatal(1, "divider phase check failed");
        $finish;
    end

endmodule
