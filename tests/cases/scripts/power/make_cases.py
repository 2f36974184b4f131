#!/usr/bin/env python3
"""Writes the power table's self-test inputs in this folder: a made-up
netlist (tile.v), its per-instance power (instances.tsv) and activity
(activity.tcl), and two bad copies: an activity file with an unparsed line
and a power table with an instance that the netlist lacks.
Usage: python3 make_cases.py (from this folder)."""

NETLIST = r'''// a made-up netlist for the power table's self-test, written by make_cases.py
module ebs_tile (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire gclk;
 sg13g2_buf_8 clkbuf_leaf_0_clk (.A(clk), .X(n2));
 sg13g2_slgcp_1 \u_ingress0.u_word_gate.u_cell  (.GATE(d), .SCE(1'b0), .CLK(n2), .GCLK(gclk));
 sg13g2_sdfrbpq_1 \u_ingress0.word_q[0]$_DFF_PN0_  (.Q(n1), .CLK(gclk), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(d));
 sg13g2_sdfrbpq_1 \u_ingress0.quiet_q[0]$_DFF_PN0_  (.Q(q0), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_buf_2 _17_ (.A(n1), .X(q));
 RM_IHPSG13_2P_512x32_c2_bm_bist \u_middle0.u_data_ram.u_macro  (.A_CLK(n2), .A_MEN(d), .B_CLK(n2), .B_MEN(n1), .B_DOUT({q1}));
 sg13g2_sdfrbpq_1 \u_middle0.capture_q[0]$_DFF_PN0_  (.Q(q2), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(q1));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[0]$_DFF_PN0_  (.Q(z0), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[1]$_DFF_PN0_  (.Q(z1), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[2]$_DFF_PN0_  (.Q(z2), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[3]$_DFF_PN0_  (.Q(z3), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[4]$_DFF_PN0_  (.Q(z4), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[5]$_DFF_PN0_  (.Q(z5), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[6]$_DFF_PN0_  (.Q(z6), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[7]$_DFF_PN0_  (.Q(z7), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[8]$_DFF_PN0_  (.Q(z8), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[9]$_DFF_PN0_  (.Q(z9), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[10]$_DFF_PN0_  (.Q(z10), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[11]$_DFF_PN0_  (.Q(z11), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[12]$_DFF_PN0_  (.Q(z12), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[13]$_DFF_PN0_  (.Q(z13), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[14]$_DFF_PN0_  (.Q(z14), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[15]$_DFF_PN0_  (.Q(z15), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[16]$_DFF_PN0_  (.Q(z16), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[17]$_DFF_PN0_  (.Q(z17), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[18]$_DFF_PN0_  (.Q(z18), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
 sg13g2_sdfrbpq_1 \u_reorder0.idle_q[19]$_DFF_PN0_  (.Q(z19), .CLK(n2), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .D(1'b0));
endmodule
'''


def main():
    open("tile.v", "w").write(NETLIST)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]

    def row(name, cell, internal, switching, leakage):
        rows.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")

    row("clkbuf_leaf_0_clk", "sg13g2_buf_8", 1e-5, 2e-5, 1e-9)
    row("u_ingress0.u_word_gate.u_cell", "sg13g2_slgcp_1", 1e-6, 1e-6, 1e-9)
    row("u_ingress0.word_q[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 3e-6, 1e-7, 1e-9)
    row("u_ingress0.quiet_q[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 6e-6, 0.0, 1e-9)
    row("_17_", "sg13g2_buf_2", 1e-7, 1e-7, 1e-10)
    row("u_middle0.u_data_ram.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", 5e-3, 5e-6, 3e-7)
    row("u_middle0.capture_q[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 6e-6, 1e-7, 1e-9)
    for i in range(20):
        row(f"u_reorder0.idle_q[{i}]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 6e-6, 0.0, 1e-9)
    row("FILLER_0_0", "sg13g2_fill_8", 0.0, 0.0, 0.0)
    open("instances.tsv", "w").write("\n".join(rows) + "\n")
    ghost = "u_ghost.cell_q\tsg13g2_sdfrbpq_1\t1e-6\t0.0\t0.0\t1e-6"
    open("instances_extra.tsv", "w").write("\n".join(rows + [ghost]) + "\n")

    lines = ['set "::so::activity(clk)" {2.56e+08 0.5}']

    def act(name, density, duty):
        lines.append(f'set "::so::activity({name})" {{{density} {duty}}}')

    act("u_ingress0.u_word_gate.u_cell.GCLK", 1.8e8, 0.35)
    act("u_ingress0.word_q\\[0\\]\\$_DFF_PN0_.CLK", 1.8e8, 0.35)
    act("u_ingress0.word_q\\[0\\]\\$_DFF_PN0_.Q", 1e7, 0.4)
    act("u_ingress0.quiet_q\\[0\\]\\$_DFF_PN0_.CLK", 2.56e8, 0.5)
    act("u_ingress0.quiet_q\\[0\\]\\$_DFF_PN0_.Q", 0, 0)
    act("u_middle0.capture_q\\[0\\]\\$_DFF_PN0_.CLK", 2.56e8, 0.5)
    act("u_middle0.capture_q\\[0\\]\\$_DFF_PN0_.Q", 1e7, 0.5)
    for i in range(20):
        act(f"u_reorder0.idle_q\\[{i}\\]\\$_DFF_PN0_.CLK", 2.56e8, 0.5)
        act(f"u_reorder0.idle_q\\[{i}\\]\\$_DFF_PN0_.Q", 0, 0)
    act("u_middle0.u_data_ram.u_macro.A_MEN", 1e6, 0.7)
    act("u_middle0.u_data_ram.u_macro.B_MEN", 1e6, 0.69)
    tail = ["foreach {objects setter} [list] {", "}"]
    open("activity.tcl", "w").write("\n".join(lines + tail) + "\n")
    bad = lines[:5] + ["this line is not an activity entry"] + lines[5:]
    open("activity_unparsed.tcl", "w").write("\n".join(bad + tail) + "\n")


if __name__ == "__main__":
    main()
