ECA integration notes
=====================

ECA is delivered as a hardened block of 4,150 um by 2,075 um. It connects to
the downstream reference source on the west edge, four error sources on the
south edge, four echo filters on the east edge, and the AHB-Lite fabric, the
TAP and the scan pins on the north edge. The interface specification gives
the ports, registers and timing rules. These notes list what the chip must do
around them.

Clocks
------

=======  ===============  ===================================================
clock    frequency        relation
=======  ===============  ===================================================
clk      136.53 MHz       two thirds of the 204.8 MHz sample clock. The
                          reference source, the error sources and the echo
                          filters run on it.
hclk     100 MHz          AHB-Lite fabric, asynchronous to clk
tck      20 MHz at most   test equipment, asynchronous to both
=======  ===============  ===================================================

In scan shift the tester drives clk and hclk at 25 MHz. Port budgets count
from the mean arrival of clk at the block's registers, which is the clk pin
plus the insertion delay in the Liberty view. The neighbours of the block
must run balanced trees on the same clock and reach their registers at that
arrival.

Reference source
----------------

- Reset the source with ``rst_n``. It must keep ``ref_valid`` low for the
  first four rising edges of clk after ``rst_n`` rises, then send subbands 0
  and 1 and continue in subband order, at most three beats in any four
  cycles.
- A source that breaks this leaves every later sample under the wrong subband
  until the next reset, and the block can't detect it.
- After test mode the clk domain waits in reset for a pulse on ``rst_n``.
  Pulse the source's reset with it.

Error sources
-------------

- Hold the sample and ``err<p>_valid`` unchanged until ``err<p>_ready`` is
  high at a rising edge.
- The first valid cycle t of a sample selects its reference window, which
  ends at the newest sample of its subband carried by a beat in cycle t - 12
  or earlier. To pair an error with the sample of subband s sent in cycle b,
  raise valid in a cycle from b + 12 to b' + 11, where b' is the next beat
  of s. That span is at least 21 cycles. Waiting for ready does not move the
  window.
- ``err<p>_ready`` stays low while a port restarts (after reset, BIST or a
  clear). With adaptation disabled it is high and samples are discarded.

Echo filters
------------

The coefficient stream has no ready. The filter must take the pair in each
cycle in which ``coef<p>_valid`` is high. After each clk-domain reset, BIST
run and software clear the stream carries zeros for all 512 coefficients,
which the filter applies like any update.

Test mode
---------

Only the TAP enters test mode. The tester holds TMS at 1 around the rising
edge of ``trst_n``. To enter:

1. Load the instruction register with SCAN_CTRL (1001).
2. Shift bit 0 = 1 into the data register and pass Update-DR.
3. Give at least 300 clk cycles, then capture SCAN_CTRL and check that done
   (bit 1) is 1.
4. Shift the chains with ``scan_en`` high. Keep ``rst_n`` and
   ``hresetn`` high, because in test mode they reset the scanned flops
   directly.

To leave:

1. Shift bit 0 = 0 into SCAN_CTRL and pass Update-DR.
2. Give at least 300 clk cycles and check that done is 1.
3. Pulse ``rst_n`` low, together with the reference source's reset. The ports
   then clear their coefficients and restart.

Asserting ``trst_n`` also leaves test mode by the same sequence, and the clk
domain then waits for the ``rst_n`` pulse as well.

Memory BIST
-----------

1. Load the instruction register with BIST (1000).
2. Shift bit 0 = 1 into the 18-bit data register and pass Update-DR. The run
   takes the memories at once, drops the work in progress and holds
   ``err<p>_ready`` low.
3. Capture the BIST register until done (bit 0) is 1, then capture it once
   more at least three tck cycles later. Take pass (bit 1) and the fail map
   (bits 17:2) from that last read.
4. Each port restarts with empty history and streams a clear.

Power
-----

- Supply enters at six taps per rail, three on the north edge and three on
  the south edge, as TopMetal1 pins in the LEF. The chip's TopMetal2 straps
  must reach each tap.
- The block uses no TopMetal2. The layer belongs to the chip, which may route
  over the block.
- The static IR budget of the block counts from these taps. The chip's own
  drop to the taps is outside it.

Hand-off views
--------------

=====================  =====================================================
view                   contents
=====================  =====================================================
GDS                    final layout
LEF                    abstract with pins, blockages and supply taps
Liberty                one per sign-off corner, slow (1.08 V, 125 C) and
                       fast (1.32 V, -40 C)
netlist                final Verilog netlist, with scan
SPEF                   extracted parasitics per corner
SDC                    one per mode (func, scan_shift, scan_capture, mbist)
scan chain definition  16 chains with their order, lengths and lockup
                       latches, and the test-mode setup
TAP register map       the interface specification, section TAP
=====================  =====================================================

The IDCODE manufacturer field is 0 in the delivered block, which has no JEDEC
code of its own. A chip that places this TAP behind its own reports the
chip's code there.
