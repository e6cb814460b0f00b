Flat timing
===========

Run 11 timed both levels flat for the first time, on the layouts of run 9
(partition) and run 10 (top): the routed netlists of both levels linked, the
top's SPEF read, and the partition's SPEF read under each of the four
instances. Each session loads one mode and one corner, as sign-off does,
with the 5% derates and the memories' 10%.

Slack
-----

A first session read the top's constraint file itself. Its port budgets then
counted from the mean clock arrival over all 31,985 registers, the
partitions' included, which lies about 30 ps after the top's own mean, and
setup failed by 18.6 ps on ``scan_in[19]`` into the first flop of a chain of
``u_part1``::

  Startpoint: scan_in[19] (input port clocked by core_clk)
  Endpoint: u_part1/u_ingress.beat_data[194]$_DFF_P_
                      324.3  324.3   clock network delay (propagated)
                      380.0  704.3 ^ input external delay
                             1196.1   data arrival time
                             1177.5   data required time
                              -18.6   slack (VIOLATED)

The block's ports are budgeted against the top's own registers, so flat
timing reads the top's constraints as the timer wrote them on the routed top
(``make handoff``), with the reference register that sign-off chose there.
With those, every mode and corner met:

====== ====== ========== ========= ================================
Mode   Corner Setup WNS  Hold WNS  Worst path
====== ====== ========== ========= ================================
func   SS     +7.1 ps    +30.4 ps  setup: ``scan_in[19]`` to ``u_part1``
func   FF     +250.7 ps  +11.9 ps  hold: scan input inside ``u_part2``
shift  SS     +7,386 ps  +30.4 ps
shift  FF     +7,667 ps  +11.9 ps
====== ====== ========== ========= ================================

Clock arrival at the registers, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top: mean, spread
     - Partitions: mean, spread
     - Flat spread
   * - SS
     - 274.5 ps, 23.5 ps
     - 312.5 to 312.8 ps, 26.3 ps
     - 63.7 ps
   * - FF
     - 175.0 ps, 18.8 ps
     - 200.5 to 201.3 ps, 15.5 ps
     - 44.7 ps

Port budgets
------------

The port table compares, for each of the 420 partition ports in each mode
and placement, the delay that the outside uses at the partition's pin with
the partition's budget. It found 82 misses, every one on the north pair's
ingress data or on the scan ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget, late and early (ps)
     - Outside uses (ps)
     - Misses
   * - ``in_data``
     - both
     - 566, 0
     - up to 586.2
     - 2 in each mode
   * - ``scan_in``
     - func
     - 566, 0
     - up to 687.7, early -1.4
     - 6 late, 4 early
   * - ``scan_in``
     - shift
     - 2,000, 0
     - up to 2,307.7, early -1.4
     - 32 late, 4 early
   * - ``scan_out``
     - shift
     - 2,000, 0
     - up to 2,331.1
     - 32

The north pair's ingress crosses station S2 and about 180 um of spine, so the
last data bits arrive later than 60% of the period allows. The scan ports
have no register in the top: the top's own scan budget (2 ns in shift) and
its wire to the partition add up. At the fast corner the top's registers are
clocked 26 ps before the partitions', so ``scan_in`` arrives before the
partitions' mean clock.

Fix: the budgets were set to what the partition meets (the Leland-RLD plan,
section Budgets): ingress inputs 650 ps, scan ports 2.5 ns in shift mode,
``scan_in`` early -20 ps. In functional mode the ``scan_in`` setup check is
false at both levels, because ``scan_en`` at 0 keeps every scan flop on its
data input. Both levels were rebuilt with these constraints (runs 12 to 14).
