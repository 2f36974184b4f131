Tile: SRAM read capture registers
=================================

Without timing-driven placement the reset recovery met (+0.52 ns), and the
worst paths became the SRAM reads:

::

   wns max -0.47
   tns max -14.93
   u_middle0.u_data_ram.u_macro/B_DOUT[9]   6.956
   max_cap2531/X (sg13g2_buf_2)             0.436  (0.160 pF)
   u_middle0.data_capture_q[9]$_DFF_PN0_/D  7.543   slack -0.466

The 512x32 gives its data 6.96 ns after the clock at the slow corner with the
5% derate, which leaves about 0.3 ns for the wire to the capture register and
its setup. The wire-length placement had drawn the capture registers towards
the port registers that they feed, about 900 um from the macro.

The placement hook that holds the port registers at their pins now holds each
read capture register in the pin channel at its data pin too (142 registers of
the six macros), and frees them after the global placement like the port
registers.
