route-engine-2: input buffers on every engine port
==================================================

The whole sign-off run on route-engine-1 failed electrical on one item:

::

  fail port_buffers: 21 ports meet logic with no buffer or pad between:
  chal_valid, ring_in_data[0], ring_in_data[10], ring_in_data[11], ...

These inputs reach logic as well as their registers (chal_valid and
round_ready feed the handshakes, the ring inputs the ring node's decode).
The engine's clock stage now buffers every input before the tree, as the
tile's does (567 BUFx2 cells). Everything else in that run had passed up to
the point where it was stopped (lock, size, structure, design, rtl, equiv,
bench, coverage, gatesim, lvs, crossings, placement, parasitics, slack,
corners).

=====================  ===============  ===============
figure                 route-engine-1   route-engine-2
=====================  ===============  ===============
setup WNS at SS        +13.0 ps         +22.3 ps
hold WNS at FF         +9.3 ps          +4.8 ps
router violations      0                0
flat setup at SS       +5.7 ps          +14.7 ps
flat hold at SS        -2.3 ps          +9.6 ps
flat hold at FF        +0.7 ps          +4.8 ps
clk registers, SS      381 to 419 ps    385 to 416 ps
window with tiles, SS  68 ps            66 ps
window with tiles, FF  43 ps            41 ps
SRAM advance at FF     52 ps            53.5 ps
SLVT share             17.9%            18.9%
=====================  ===============  ===============

The flat hold miss on scan_in[88] is gone: the input buffer adds the delay
that the flat port budget had lacked. Flat timing now passes in both modes
at both corners (flow/checks/flat_timing.tcl).
