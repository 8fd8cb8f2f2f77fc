T1 and T2: first placements of the top
======================================

T1 placed the top on a stand-in abstract of the partition (right size, guessed
pins and arcs) and missed by 0.206 ns in func mode on one path:

.. code-block:: text

   rst_n (south pin) -> u_pix_loader -> pix_ready register (north edge)
   1.1 mm of wire, four clkbuf_1 repeaters from repair_design
   worst slack -0.206 ns, TNS -0.206 ns

The output registers of every link are reset from the raw ``rst_n`` as well as
from the registered reset, so that ``pix_ready`` falls in the cycle after the
first edge that samples ``rst_n`` low, as the interface promises. ``rst_n``
enters at the south centre with 6.25 ns of input delay, and ``pix_ready`` sits
at the north pins, so this path crosses the whole height of the strip.

T2 placed the same top on the abstract written from P3's placed database. The path
now closes, with the rest of the design, in every mode:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - +0.441
     - 0
   * - bist
     - +0.507
     - 0
   * - scan
     - +18.199
     - 0

The SRAM paths keep far more than the required 1.0 ns (estimates, typical-only
SRAM view with the derates of the specification): address 4.62, chip select and
write enable 4.62, byte mask 4.39, write data 4.50 and read capture 3.63 ns.
The worst func path is now the loader's row-waiting register in the SRAM band
through the issue hold of ``op_issue`` to the CRC register of
``cfg_decoder`` at the south centre (+0.441 ns), about 0.9 mm of wire. Eighteen
pins are still over the 0.5 ns transition limit after legalization (at most
0.65 ns), which the repair after the clock tree is to clear.
