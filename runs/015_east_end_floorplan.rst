================================================
Run 015: east end of the spine, placement margin
================================================

The east end of the spine was laid out again from its data flow
(Specification, Die). ``u_fill0`` stays centred in the spine under the chunk
2 and 3 fill pins of banks 1 and 3, so the spine fill registers of those
chunks fill the 17.1 um strips above and below it under their own pins.
``u_fill1`` stands against the east edge on bank 3's keep-out, 11 um from
``u_fill0``, and the strip above it is the region ``fill_axi``. Five layouts
of the east end were tried at placement and global route in a scratch build
first:

.. list-table::
   :header-rows: 1

   * - East end
     - Channel check
     - Placed setup WNS
     - Global route
   * - as run 010, both SRAMs centred, 25 um apart
     - 17.1, 17.1 and 25.0 um plain
     - +2.8 ps
     - no overflow, +13.8 ps
   * - regions over the whole strips
     - two strips under 10%
     - -63.2 ps
     - failed, 3,461 nets for 2,414 tracks
   * - core 3 and 7 port logic in regions under their pins
     - pass
     - -239.0 ps
     - failed
   * - both SRAMs flush on bank 3
     - pass
     - -72.5 ps
     - no overflow, +6.3 ps
   * - one SRAM flush north, one south
     - pass
     - -7.7 ps
     - no overflow, +17.7 ps
   * - ``u_fill0`` centred, ``u_fill1`` flush south, region above it
     - pass
     - -4.7 ps (a core 4 output at the west end)
     - no overflow, +21.2 ps

The own check of the channels on the placed top::

    u_bank3 u_fill0  17.10 um  23%  placement region
    u_fill0 u_bank1  17.10 um  19%  placement region
    u_fill0 u_fill1  11.00 um  26%  placement region
    u_fill1 u_bank1  32.17 um  15%  placement region
    u_bank3 u_fill1   2.03 um   0%  plain channel

Placement's setup margin went from 20 to 40 ps. The full flow of both levels
then gave:

.. list-table::
   :header-rows: 1

   * - Most optimistic of 200
     - Placement
     - Clock tree
     - Global route
   * - ``l15_bank``
     - +13.0 ps
     - +38.8 ps (margin 20 ps)
     - -11.1 ps
   * - ``l15``
     - +156.5 ps
     - +202.1 ps
     - +125.4 ps

Wire capacitance within 15% after global routing: 64.4% (bank) and 79.8%
(top). The top's worst routed endpoints are the fill bus from ``u_fill0`` to
the spine fill registers of bank 0, which the route stage's repair slows for
slew (run 014), and the hold-padded inputs.

The sign-off's timing of this layout (``--only slack,electrical``) failed in
shift at the top::

    fail setup/shift/SS: -5.38 ns, scan_en to u_apb_slave.read_data_q[13]$_DFFE_PP_/SE
    fail slew/func/SS: 1 pins over; worst load_slew110595/A 0.3227 ns (at most 0.32)

``scan_en`` carried only its ``clk`` delay, so into the flops of the
``pclk`` chain the crossing bound of 909 ps held it. It now also carries the
``pclk`` delay, and neither clock's delay reaches the other's flops. The ECO
repairs slew and capacitance with a margin of 5%.
