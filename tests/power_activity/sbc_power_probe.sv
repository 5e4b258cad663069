`timescale 1ns/1ps

module sbc_power_clock #(
    parameter string NAME = "",
    parameter string DOMAIN = ""
) (
    input clock,
    input enable,
    input pin
);

    longint edges = 0;
    longint enabled = 0;
    longint gated = 0;
    longint differ = 0;
    longint gated_before = 0;
    realtime first_edge = -1.0;
    realtime first_enabled = -1.0;
    realtime last_edge = 0.0;
    realtime open_time = 0.0;
    bit open = 0;

    // the enable is read before this edge's registers update, as the gate's latch holds it
    always @(posedge clock) begin
        if (open)
            open_time += $realtime - last_edge;
        open = enable;
        edges++;
        if (first_edge < 0.0)
            first_edge = $realtime;
        if (enable) begin
            enabled++;
            if (first_enabled < 0.0)
                first_enabled = $realtime;
        end
        last_edge = $realtime;
    end

    always @(posedge pin)
        gated++;

    // one gated edge per cycle, and only after an enabled edge
    always @(negedge clock) begin
        if (gated - gated_before != longint'(open))
            differ++;
        gated_before = gated;
    end

    function automatic realtime open_until(realtime now);
        return open ? open_time + (now - last_edge) : open_time;
    endfunction

    function automatic longint differ_until();
        return differ + longint'(clock && gated - gated_before != longint'(open));
    endfunction

    function automatic real fraction();
        return edges > 0 ? real'(enabled) / real'(edges) : 0.0;
    endfunction

    function automatic string port_row();
        return $sformatf("%-30s %-10s %8d %8d %8.4f %8d %8d %10.3f", NAME, DOMAIN, edges, enabled, fraction(), gated,
                         differ_until(), first_enabled);
    endfunction

    function automatic string gate_row(realtime now);
        return $sformatf("%-30s %-10s %8d %8d %8d %8d %10.3f %10.3f", NAME, DOMAIN, edges, enabled, gated, differ_until(),
                         open_until(now), first_enabled);
    endfunction

    function automatic string domain_row();
        return $sformatf("%-30s %8d %10.3f %10.3f", NAME, edges, first_edge,
                         edges > 1 ? (last_edge - first_edge) / real'(edges - 1) : 0.0);
    endfunction

endmodule

module sbc_power_probe;

    // sram clock pins
    sbc_power_clock #("u_history.u_hist_ram0.write", "core_root") history0_write (
        .clock  (sbc_tb.dut.u_history.u_hist_ram0.write_clk),
        .enable (sbc_tb.dut.u_history.u_hist_ram0.write_enable),
        .pin    (sbc_tb.dut.u_history.u_hist_ram0.u_macro.wclk)
    );

    sbc_power_clock #("u_history.u_hist_ram0.read", "core_root") history0_read (
        .clock  (sbc_tb.dut.u_history.u_hist_ram0.read_clk),
        .enable (sbc_tb.dut.u_history.u_hist_ram0.read_enable),
        .pin    (sbc_tb.dut.u_history.u_hist_ram0.u_macro.rclk)
    );

    sbc_power_clock #("u_history.u_hist_ram1.write", "core_root") history1_write (
        .clock  (sbc_tb.dut.u_history.u_hist_ram1.write_clk),
        .enable (sbc_tb.dut.u_history.u_hist_ram1.write_enable),
        .pin    (sbc_tb.dut.u_history.u_hist_ram1.u_macro.wclk)
    );

    sbc_power_clock #("u_history.u_hist_ram1.read", "core_root") history1_read (
        .clock  (sbc_tb.dut.u_history.u_hist_ram1.read_clk),
        .enable (sbc_tb.dut.u_history.u_hist_ram1.read_enable),
        .pin    (sbc_tb.dut.u_history.u_hist_ram1.u_macro.rclk)
    );

    sbc_power_clock #("u_stream.u_obuf_ram0.write", "div4_root") output0_write (
        .clock  (sbc_tb.dut.u_stream.u_obuf_ram0.write_clk),
        .enable (sbc_tb.dut.u_stream.u_obuf_ram0.write_enable),
        .pin    (sbc_tb.dut.u_stream.u_obuf_ram0.u_macro.wclk)
    );

    sbc_power_clock #("u_stream.u_obuf_ram0.read", "link_root") output0_read (
        .clock  (sbc_tb.dut.u_stream.u_obuf_ram0.read_clk),
        .enable (sbc_tb.dut.u_stream.u_obuf_ram0.read_enable),
        .pin    (sbc_tb.dut.u_stream.u_obuf_ram0.u_macro.rclk)
    );

    sbc_power_clock #("u_stream.u_obuf_ram1.write", "div4_root") output1_write (
        .clock  (sbc_tb.dut.u_stream.u_obuf_ram1.write_clk),
        .enable (sbc_tb.dut.u_stream.u_obuf_ram1.write_enable),
        .pin    (sbc_tb.dut.u_stream.u_obuf_ram1.u_macro.wclk)
    );

    sbc_power_clock #("u_stream.u_obuf_ram1.read", "link_root") output1_read (
        .clock  (sbc_tb.dut.u_stream.u_obuf_ram1.read_clk),
        .enable (sbc_tb.dut.u_stream.u_obuf_ram1.read_enable),
        .pin    (sbc_tb.dut.u_stream.u_obuf_ram1.u_macro.rclk)
    );

    sbc_power_clock #("u_scale.u_band_ram0", "div2_root") band0 (
        .clock  (sbc_tb.dut.u_scale.u_band_ram0.clk),
        .enable (sbc_tb.dut.u_scale.u_band_ram0.enable),
        .pin    (sbc_tb.dut.u_scale.u_band_ram0.u_macro.clk)
    );

    sbc_power_clock #("u_scale.u_band_ram1", "div2_root") band1 (
        .clock  (sbc_tb.dut.u_scale.u_band_ram1.clk),
        .enable (sbc_tb.dut.u_scale.u_band_ram1.enable),
        .pin    (sbc_tb.dut.u_scale.u_band_ram1.u_macro.clk)
    );

    sbc_power_clock #("u_window.u_coef_ram0", "core_root") coefficient0 (
        .clock  (sbc_tb.dut.u_window.u_coef_ram0.clk),
        .enable (sbc_tb.dut.u_window.u_coef_ram0.enable),
        .pin    (sbc_tb.dut.u_window.u_coef_ram0.u_macro.clk)
    );

    sbc_power_clock #("u_window.u_coef_ram1", "core_root") coefficient1 (
        .clock  (sbc_tb.dut.u_window.u_coef_ram1.clk),
        .enable (sbc_tb.dut.u_window.u_coef_ram1.enable),
        .pin    (sbc_tb.dut.u_window.u_coef_ram1.u_macro.clk)
    );

    sbc_power_clock #("u_alloc.u_map_ram", "div2_root") map (
        .clock  (sbc_tb.dut.u_alloc.u_map_ram.clk),
        .enable (sbc_tb.dut.u_alloc.u_map_ram.enable),
        .pin    (sbc_tb.dut.u_alloc.u_map_ram.u_macro.clk)
    );

    // bank gates, each open for the core cycle after an edge that it passes
    sbc_power_clock #("u_clocks.u_window_gate", "core_root") window_gate (
        .clock  (sbc_tb.dut.u_clocks.u_window_gate.clk),
        .enable (sbc_tb.dut.u_clocks.u_window_gate.u_icg.ENA | sbc_tb.dut.u_clocks.u_window_gate.u_icg.SE),
        .pin    (sbc_tb.dut.u_clocks.u_window_gate.gated_clk)
    );

    sbc_power_clock #("u_clocks.u_transform_gate", "core_root") transform_gate (
        .clock  (sbc_tb.dut.u_clocks.u_transform_gate.clk),
        .enable (sbc_tb.dut.u_clocks.u_transform_gate.u_icg.ENA | sbc_tb.dut.u_clocks.u_transform_gate.u_icg.SE),
        .pin    (sbc_tb.dut.u_clocks.u_transform_gate.gated_clk)
    );

    // domain clocks
    sbc_power_clock #("core_root") core_root (
        .clock  (sbc_tb.dut.core_root),
        .enable (1'b1),
        .pin    (1'b0)
    );

    sbc_power_clock #("div2_root") div2_root (
        .clock  (sbc_tb.dut.div2_root),
        .enable (1'b1),
        .pin    (1'b0)
    );

    sbc_power_clock #("div4_root") div4_root (
        .clock  (sbc_tb.dut.div4_root),
        .enable (1'b1),
        .pin    (1'b0)
    );

    sbc_power_clock #("link_root") link_root (
        .clock  (sbc_tb.dut.link_root),
        .enable (1'b1),
        .pin    (1'b0)
    );

    sbc_power_clock #("hclk_root") hclk_root (
        .clock  (sbc_tb.dut.hclk_root),
        .enable (1'b1),
        .pin    (1'b0)
    );

    // bring-up
    longint pairs = 0;
    realtime first_pair = -1.0;
    realtime core_release = -1.0;

    always @(posedge sbc_tb.dut.pair_start) begin
        pairs++;
        if (first_pair < 0.0)
            first_pair = $realtime;
    end

    always @(negedge sbc_tb.dut.core_reset)
        core_release = $realtime;

    final begin
        realtime now;
        now = $realtime;
        $display("power_activity window 0.000 %0.3f ns", now);
        $display("power_activity bring_up first_pair_start %0.3f ns, pair starts %0d, last core reset release %0.3f ns",
                 first_pair, pairs, core_release);
        $display("");
        $display("%-30s %-10s %8s %8s %8s %8s %8s %10s", "sram clock pin", "domain", "edges", "enabled", "fraction",
                 "gated", "differ", "first ns");
        $display("%s", history0_write.port_row());
        $display("%s", history0_read.port_row());
        $display("%s", history1_write.port_row());
        $display("%s", history1_read.port_row());
        $display("%s", output0_write.port_row());
        $display("%s", output0_read.port_row());
        $display("%s", output1_write.port_row());
        $display("%s", output1_read.port_row());
        $display("%s", band0.port_row());
        $display("%s", band1.port_row());
        $display("%s", coefficient0.port_row());
        $display("%s", coefficient1.port_row());
        $display("%s", map.port_row());
        $display("");
        $display("%-30s %-10s %8s %8s %8s %8s %10s %10s", "bank gate", "domain", "edges", "open", "gated", "differ",
                 "open ns", "first ns");
        $display("%s", window_gate.gate_row(now));
        $display("%s", transform_gate.gate_row(now));
        $display("");
        $display("%-30s %8s %10s %10s", "domain clock", "edges", "first ns", "period ns");
        $display("%s", core_root.domain_row());
        $display("%s", div2_root.domain_row());
        $display("%s", div4_root.domain_row());
        $display("%s", link_root.domain_row());
        $display("%s", hclk_root.domain_row());
    end

endmodule
