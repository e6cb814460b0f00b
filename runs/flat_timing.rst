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

After the budgets
-----------------

Run 14 timed runs 12 and 13 flat, both levels rebuilt from a clean checkout
with the new budgets, by ``make flat-timing``. Every mode and corner met, and
every partition port stayed within its budget in all four placements:

====== ====== ========== =========
Mode   Corner Setup WNS  Hold WNS
====== ====== ========== =========
func   SS     +16.1 ps   +30.4 ps
func   FF     +205.8 ps  +12.1 ps
shift  SS     +7,367 ps  +30.4 ps
shift  FF     +7,656 ps  +12.1 ps
====== ====== ========== =========

::

  PORT TABLE 840 port rows in 2 modes, 4 placements
  PORT TABLE least spare budget: 120.3 ps late, 17.7 ps early
  FLAT PASS: met in every mode and corner, and every port within its budget in every placement

The worst port of each interface, over the four placements and both corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, late and early (ps)
     - Outside uses, late and early (ps)
     - Least flat slack, setup and hold (ps)
   * - ``in_data``
     - 650, 0
     - 529.7, 23.3
     - 204.9, 58.4
   * - ``in_valid``, ``in_last``, ``in_bytes``, ``in_config``
     - 650, 0
     - 336.9, 26.6
     - 376.5, 62.2
   * - ``in_credit``, ``in_token_credit``
     - 566, 0
     - 256.6, 46.1
     - 425.6, 96.7
   * - ``out_count``, ``out_data``, ``out_last``, ``out_error``, ``out_config``
     - 566, 0
     - 281.1, 32.2
     - 399.1, 81.1
   * - ``out_credit``
     - 566, 0
     - 188.9, 28.3
     - 545.0, 70.3
   * - ``st_busy``
     - 566, 0
     - 175.6, 30.5
     - 499.7, 92.3
   * - ``rst_n``
     - 566, 0
     - 128.4, 17.7
     - 621.2, 56.7
   * - ``scan_in`` (shift)
     - 2,500, -20
     - 2,176.2, -0.3
     - 7,545.3, 50.2
   * - ``scan_out`` (shift)
     - 2,500, 0
     - 2,326.7, 61.8
     - 7,366.8, 106.5

The top's tree of run 13 is balanced closer to the partitions: its registers
sit at a mean of 313.7 ps at SS (partitions 330.5 to 330.8 ps) and 202.0 ps at
FF (214.5 to 214.9 ps). The top's registers lie within 22.1 ps of their own
mean and each partition's within 13.8 ps, against the check's 30 ps. Hold inside the partitions is 12.1 ps flat against 12.0 ps in the
partition's own sign-off, so the 4 to 6 ps that flat timing can cost did not
appear here.
