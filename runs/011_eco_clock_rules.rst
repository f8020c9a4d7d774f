Run 011: ECO layout with clock-aware hook-up and routing
========================================================

Run 010 left three misses at ``sge_eco1``: four insertion delays more than
1 ps off ``sge``'s quoted figures (and their derated twins), and scan chains
of 1,203 to 1,205 flops. This run found the causes, changed the hook-up and
routing stages, and rebuilt the level's ECO from ``sge``'s final database in
a build folder of its own. The layout was built with the scripts of commit
4d34e89 on 8 threads, in the working tree.

Causes
------

The extracted parasitics of run 010 and of the trial with the leaf rule were
compared net by net with ``sge``'s. ``clk``'s latest register,
``u_writeback.total[142]``, sits below the write-back gate's trunk
``clknet_0__07250_``, which had gained 1.96 fF. The coupling list of that net
named three changed nets that the router had laid on the neighbouring
tracks:

.. code-block:: text

   1.716 fF _07428_
   0.682 fF eco_net_16
   0.520 fF _07496_

The held clock wires are special wires in the routing session, so the tree's
double-spacing rule no longer kept signal wires off their neighbouring
tracks. The extra load made the trunk's buffer and the leaf buffer below it
0.6 and 0.9 ps slower, and the register's clock 2.75 ps later at SS.

``lite_clk``'s earliest figure moved because run 010 hung ``saturated`` on
the leaf that held only the clock's earliest sink, a lockup latch. The chain
spread came from a choice of chain by distance alone.

Changes
-------

* Routing: the changed signal nets get a rule with twice the minimum spacing
  on M4 to M7 and default widths while they are routed, and the rule's name
  is taken out of their wiring when they are copied into the stage's DEF. A
  first attempt with blockages beside the held clock wires failed: the
  router counted 6,167 violations between the blockages and other held
  wires, and its own clock wires against their own blockages.
* Leaf choice: a leaf is left out if one of its flops lies within 1.0 ps of
  its clock's latest register arrival or within 0.3 ps of the earliest, at
  either corner, counted over all registers of the clock. A leaf whose flops
  capture a path between the clocks within 1.0 ps of a skew bound is also
  left out. With only the extremes rule, ``job_saturated`` went on
  ``clknet_leaf_3_clk``, whose flop ``u_ctrl.job_tiles[2]`` captures the
  path that sets the FF bound for an early ``lite_clk``, and the bound fell
  from 21.2 to 20.1 ps. With the bound rule but extremes taken over ungated
  leaves only, the new flop became ``clk``'s latest register at FF, 1.5 ps
  after the quoted figure. A guard of 1.5 or 2.0 ps on the late side left no
  ``lite_clk`` leaf, since every leaf of that tree but the one of its
  earliest sink lies within 1.4 ps of its latest arrival.
* Chains: only the shortest chains are candidates, and among their places
  those that add the fewest changes of clock branch come first. No chain of
  1,203 flops holds two neighbouring ungated ``clk`` flops, so
  ``job_saturated`` went between two flops of different gated branches in
  chain 4, which adds one change of branch there.

Result
------

``saturated`` went on ``clknet_leaf_9_lite_clk`` and ``job_saturated`` on
``clknet_leaf_0_clk``, and the chains 3 and 4 took one flop each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sge``
     - Run 010
     - Run 011
   * - Cells added (logic, scan flops)
     - n/a
     - 16 and 2
     - 16 and 2
   * - Dead gates removed
     - n/a
     - 9
     - 9
   * - Nets routed, every other net held
     - n/a
     - 62
     - 63
   * - Start cells moved
     - n/a
     - 0
     - 0
   * - Hold delay cells
     - n/a
     - 0
     - 0
   * - Setup, func, SS (sign-off)
     - +33.1 ps
     - +35.0 ps
     - +32.1 ps
   * - Hold, FF (sign-off)
     - +5.5 ps
     - +5.4 ps
     - +5.4 ps
   * - Largest insertion delay difference
     - n/a
     - 2.49 ps
     - 0.33 ps
   * - Skew bounds at SS, late and early
     - 56.9 and 89.9 ps
     - 57.0 and 90.6 ps
     - 57.0 and 90.8 ps
   * - Skew bounds at FF, late and early
     - 24.4 and 21.2 ps
     - 24.5 and 22.8 ps
     - 24.6 and 21.3 ps
   * - Scan chain lengths
     - 1,203 and 1,204
     - 1,203 to 1,205
     - 1,203 and 1,204

The held-net comparison found the other 49,772 nets identical to ``sge``'s
final DEF, and the router's checker found no violation on the whole layout.
The worst setup path, ``u_writeback.row_sum[246]`` to
``u_writeback.total[141]``, is unchanged logic beside the new clamp
detection. On its neighbour ``u_writeback.total[142]`` the flow's timer read
the data 1.4 ps later than in ``sge``, since two of its nets (``_11446_``
and the output of ``remap5979``) gained 0.14 and 0.08 fF of coupling to the
changed nets of the clamp detection. The capture clock arrived as in
``sge``.

The whole sign-off with ``--record`` gave:

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 483 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sge_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its IR drop was 1.42%, and the bench's mutants 29 of 30 and 19 of 20. The
rows were committed in 4b997c8. The insertion delays and bounds come from
``make LEVEL=sge_eco1 eco-clock-report`` on the same layout.

Not checked
-----------

The 1.0 ps guards rest on the shifts seen in these layouts (up to 2.75 ps
with a coupled trunk, 1.5 ps for a new flop on a late leaf, 1.1 ps on a
bound path), not on a bound that holds for any patch. The leaf choice does
not estimate the new flop's own wire delay beyond its distance, which read
0.0 ps where the flop later arrived 2 ps after its leaf.
