===========================================
Run 019: fill SRAM clock pins up the branch
===========================================

The review of the east end found the channel between the fill SRAMs full of
hold buffers (Design review, Closure review, F1). On run 018's routed top the
sign-off's worst hold path at FF ran from the read data slice into
``u_fill1``::

    u_fill_buf.r_data[89]$_DFF_P_/CLK     0.2605   (launch, early)
    u_fill1.u_macro/clk                    0.3058   (capture, late)
    library hold time                      0.0500
    slack (MET)                            0.0025

The two branches part at ``clkbuf_leaf_5``. The slice takes a leaf buffer,
its clock gate and a gated leaf buffer below it, and the SRAMs take three
leaf buffers of their own. At nominal delay the two pins are about 11 ps
apart, and the derates on the unshared buffers add the rest of the 45 ps. The
proposed fix, the SRAM clock pins on the clock gates' own leaf, would put
them about 70 ps ahead of the slice at SS (375 against 446 ps in the flow's
routed report) and the flat spread over all sinks (43.4 ps) near its 100 ps
limit, so it was not taken.

Commit 3cd9ac6 moves each SRAM clock pin up its branch, after the tree, to
the earliest net that arrives at the slow corner at most 50 ps ahead of the
slice registers' mean, and removes the leaf buffers left without a load. The
layout script chose the same net for both SRAMs::

    clock: slice registers 512, mean arrival 253.8 ps early, 446.4 ps late
    clock: u_fill0.u_macro clock pin from clknet_leaf_86_clock_trunk14749 to clknet_leaf_38_clock_trunk14749
    clock: u_fill1.u_macro clock pin from clknet_leaf_88_clock_trunk14749 to clknet_leaf_38_clock_trunk14749
    clock: u_fill0.u_macro clock pin early 248.7 late 433.4

The change was judged on a routed copy of run 018's placement, then run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
3cd9ac6. The bank is unchanged. The top passed::

    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run 018
     - Run 019
   * - Setup WNS, SS, func (sign-off)
     - +4.1 ps
     - +18.2 ps
   * - Hold WNS, FF (sign-off)
     - +2.5 ps
     - +4.1 ps
   * - Setup WNS, SS, shift
     - +362.0 ps
     - +297.7 ps
   * - Flat timing, setup SS / hold FF
     - +13.0 / +2.5 ps
     - +26.6 / +4.1 ps
   * - Hold buffers
     - 16,412
     - 14,651
   * - Cells in the 11.0 x 31.7 um channel between the SRAMs
     - 1,997 (923 hold buffers)
     - 1,828 (761 hold buffers)
   * - Cell area
     - 10,828 um2
     - 10,376 um2
   * - SLVT cells in the flow's report
     - 22.1%
     - 11.2%
   * - Power, workload, TT
     - 275.1 mW
     - 273.4 mW
   * - Clock skew and port skew, SS (sign-off)
     - 34.0, 20.9 ps
     - 45.9, 25.5 ps
   * - Clock pin slew, TT
     - 41.3 ps
     - 43.8 ps

The worst setup path is still a core port input (``core3_req_addr[3]``
into ``g_port[3].u_port.tail[11]``), which the change does not touch, so part
of the setup gain comes from the repairs after the tree taking another
course from the same placement, not from a margin that the clock change
earns. The worst hold
path is still a slice register into ``u_fill0`` (+4.1 ps), now at the hold
repair's own target. The figures were written to ``runs/signoff.csv``.

The own checks on this output gave the results that run 020 lists, the same
files: flat clock insertion 495.0 ps and skew 54.6 ps at SS (limits 595 and
100 ps), flat timing +26.6 ps setup and +4.1 ps hold, and the two
correlation misses.
