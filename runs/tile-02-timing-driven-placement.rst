Tile: timing-driven placement and the reset net
===============================================

With the floorplan's repair replaced by buffer removal, the reset recovery
path still missed by 4.17 ns:

::

   wns max -4.17
   tns max -3432.67
   xd_in0_q[24]$_DFF_PN0_/RESET_B ... 7.32 11.49 -4.17 (VIOLATED)

The chains now came from the timing-driven global placement, whose
rebuffering (``rebuffer5340`` onwards) strung the reset net past the 604
port registers, which the placement holds in rows along three edges. Setting
``GPL_TIMING_DRIVEN = 0`` leaves the reset tree to ``repair_design`` after the
global placement.

The first attempt at that run did not place again: the stage's checksum
covered the floorplan database and the hooks but not ``config.mk``, and the
floorplan came out byte for byte the same. Every stage's checksum now
includes ``config.mk``.

========================= ============= ==============
run                        WNS (ns)      TNS (ns)
========================= ============= ==============
floorplan repair on        -5.65         -1038.99
buffers removed            -4.17         -3432.67
========================= ============= ==============
