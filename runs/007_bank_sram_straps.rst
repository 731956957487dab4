================================================
Run 007: M4 spacing at the data SRAMs, bank pass
================================================

The deck run of the top (``--only drc,lvs``) found two markers that no stock
block has, inside bank 0::

    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
         at (219.85, 250.58) in l15

The bank's own deck runs had passed, but they check 44 of its 216 windows.
A check of M4 spacing over the whole bank, on its routed wires and the SRAMs'
pin shapes, found 33 such places, all on the pin edge of ``u_data3``. There a
core M5 strap crossed the SRAM 0.05 um inside its edge, and each of its vias
to the SRAM's M4 supply bars put an M4 pad 27 nm from a signal pin. The
router's rules do not hold that distance. Where the strap falls depends on
the bank's width, which follows the netlist, so the other SRAMs were clear
by chance.

Each data SRAM now has M5 straps of its own, 1.0 to 14.8 um from its west
edge, clear of the pin edge in either orientation, and joined to the M6
straps above. The same check then found none, and the top's own M4 had none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 003)
     - After
   * - M4.S.2 places in the bank, whole die
     - 33
     - 0
   * - Setup slack, func, SS (sign-off)
     - +57.0 ps
     - +62.2 ps
   * - Hold slack, FF (sign-off)
     - +9.1 ps
     - +9.7 ps
   * - Static IR drop
     - 0.46%
     - 0.46%
   * - Mean clock arrival at the registers, SS
     - 196 ps
     - 196 ps

The whole sign-off run then passed, and wrote the bank's row of
``runs/signoff.csv`` (``--record``)::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its deck still checks a sample of windows; the whole-die M4 check was a
scratch script and is not part of the flow. Two later rebuilds of the bank,
after changes to shared scripts, gave the same DEF, GDS and views byte for
byte, so the pass stands for the files in ``build/l15_bank``.
