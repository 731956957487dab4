========================================
Run 016: tree margin and the ECO's order
========================================

With the tree stage's margin at 30 ps and the ECO's new repair of the limits,
both levels were built again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l15_bank``
     - ``l15``
   * - Most optimistic of 200, placement / tree / global route
     - +16.9 / +48.3 / -12.3 ps
     - not checked
   * - Setup WNS, SS, after the final extraction (flow)
     - +40.4 ps
     - -4.6 ps
   * - Hold WNS, FF (flow)
     - +11.2 ps
     - +5.3 ps

The bank's tree stage was again optimistic on miss-status paths: from
``u_mshr.fetch_head[0]`` to ``u_mshr.miss_line[14]`` it read 152.6 ps before
the margin and the routed path 74.3 ps, because the repair after global
routing had sized the start flop down from SDFHx4 to SDFHx2 and rebuilt the
cone for area. Its margin went to 50 ps.

At the top the ECO's repair of the limits ran after its setup and hold
rounds, so the slew buffers that it added took setup from +6.7 ps, as the
hold round left it, to -4.6 ps unseen. The limits are now repaired first and
the setup and hold rounds after, which also keep 5 ps of setup.
