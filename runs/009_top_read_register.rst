=====================================================
Run 009: read data register, first passing top slack
=====================================================

Runs 005 to 008 had brought the top's ends from ``axi_rdata`` into the fill
SRAMs' write data within 2 ps of both setup and hold, but not past them: the
480 ps input budget, the SRAMs' 50 ps setup and hold and the corners' spread
left no window for both. The RTL now registers every R beat in a two-entry
slice before the fill buffer (Specification, Fill path), so the read data
pins drive flops only. A fill reaches the cores 9 cycles after its last beat
in place of 8, and the bench checks 9. The same landing gave each APB reset a
distribution register behind its synchronizer, and listed the top's constant
AXI fields, reserved ``pwdata`` bits, crossings and bump feed points in its
sign-off configuration.

The top was built again from synthesis with the flow of run 008 (commit
fbaba2a) and run whole through the sign-off (``-j 8``, 46 minutes)::

    SIGNOFF FAIL l15 (not signed off): 23 passed; failed: crossings, ir,
    slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Own synthesized cells of the top
     - 36,535
     - 37,295
   * - Setup WNS at placement, SS (flow)
     - -67 ps
     - +10.1 ps
   * - Setup WNS, SS (sign-off)
     - -0.2 ps
     - +8.3 ps (``axi_rdata[66]`` to ``u_fill_buf.r_data[66]``)
   * - Hold WNS, FF (sign-off)
     - -2.0 ps
     - +7.7 ps (``r_data[44]`` to ``u_fill0`` write data)
   * - Mean clock arrival at the registers, SS
     - 420 ps
     - 414 ps
   * - Clock skew, port skew, clock pin slew
     - 30 ps, 16 ps, 34 ps
     - 36 ps, 20 ps, 36 ps
   * - IR drop, VDD and VSS
     - 1.86%, fed over every M9 strap
     - 3.29% and 3.05%, fed from the bumps
   * - Total power, workload, TT
     - not run
     - 274 mW

Slack, clocks and electrical failed only on their pending rows, which were
removed. ``levels`` failed because the bank's passing run predates the last
change of ``rtl/l15_fill_buf.sv``, which the bank's bench reads. Two items
remain.

``crossings`` found the core reset's synchronizer output, which gates
``axi_rready`` and falls asynchronously with ``rst_n``, in the D logic of the
slice's valid registers::

    fail reset/rst_n: rst_n to u_fill_buf.r_skid_valid: stage 1 of 2
         (u_fill_buf.r_skid_valid) must feed one flip-flop of its own clock
         and nothing else, and feeds axi_rready, ...

The slice now judges a transfer without the reset gate, as the fill buffer
did before it.

``ir`` read 23.1 mV at the centre of ``u_bank1`` with the chip's bumps as
sources. The sign-off's current file shows where it goes. Summing I squared R
over the segments of each layer, with the grid's widths, gives the following
share of the mean drop.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of the mean drop
   * - M6 (the partitions' supply pins)
     - 8.9 mV
   * - M7
     - 1.6 mV
   * - M8
     - 6.0 mV
   * - M9
     - 1.6 mV
   * - M1 to M5
     - 0.2 mV

A partition draws 84 mA through its M6 pins, which reach the top's M7 straps
every 10.8 um, and the M8 straps carry up to 9.5 mA a segment between the M9
straps, at the sign-off's 0.40 ohm a square. The grid now has M7 every
5.4 um and 4 um straps on M8 and M9 (run 010). The sign-off draws a
partition's current at the middle of each of its pins, so its M6 share is
larger than the partition's spread current would give; it is a limit of the
sign-off's model and is not counted on.

Not run here: the project's own checks on this layout, except flat timing
(setup +9.7 ps, hold +7.7 ps, both levels with each copy's parasitics).
