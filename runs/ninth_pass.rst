Ninth pass: release bars, lock with outline goals, margins read
================================================================

Lock and outline goals
----------------------

The locked limits now hold the outlines as goals on ``die_area_um2``: the engine at most 16,800 um2,
the top at most 183,000 um2. The project's copies were synced with ``rsync -rl --exclude pending`` from
the lock folder beside the project's home, and ``signoff lock`` passes (0 of 2 locked files missing or
changed). The signed-off databases meet both goals (engine 16,664 um2 in S13, top 180,591 um2 in S14).

Release bars on the signed-off databases
----------------------------------------

By ``signoff help``, ``--release`` makes every open item a failure (``signoff/pending`` is empty),
leaves out benches under ``[[extra_bench]]`` (there are none) and runs the faults marked ``release``
(there are none). Its other bars concern other kits and kinds. Against S8 and S11 the runs added only
the goals, and the record, which is compared where ``--record`` would write it. Both ran in the
project's home with the lock beside it, so the lock was compared too.

.. list-table::
   :header-rows: 1

   * - run
     - command, database
     - time
     - result
   * - S13
     - ``signoff run signoff/polar_engine.toml --release -j 8``, E9 with its via stage (as S8), at
       1b4bc1c
     - 15 min
     - **SIGNOFF PASS polar_engine, 29 checks**; lock PASS, goals PASS (16,664 um2, at most 16,800),
       record PASS (16 figures within 2% of S8's); setup +26.4 ps, hold +8.8 ps; coverage 99.8% of
       lines and 99.2% of branches; mutants 27 of 30 and 18 of 20
   * - S14
     - ``signoff run signoff/pdcch_decoder.toml --release -j 7``, T11 variant ``final`` (as S11), at
       1b4bc1c
     - 58 min, 50 of them in drc
     - **SIGNOFF PASS pdcch_decoder, 30 checks**; lock PASS, goals PASS (180,591 um2, at most
       183,000; 1,624 decode and 14,491 slot cycles), record PASS, ``levels`` reads S13; setup +8.3 ps,
       hold +5.0 ps; coverage 99.6% and 99.2%; mutants 27 of 30 and 17 of 20; drc on S11's 374 windows
       (868,222 markers in the stock rules, none beyond)

Where the lock was compared
---------------------------

* Compared against the lock with the outline goals (lock PASS): S13 and S14 in the project's home, and
  S15 in its clone, which lies beside the lock folder.
* Compared against the lock as it stood before the goals: the whole sign-offs in the project's home up
  to S11 (S8 and S11 among them).
* Not compared (lock N/A): S12, whose clone lay under the build cache with no lock beside it.


Hand-off (H1)
-------------

``make handoff`` now writes every view of the hand-over list from the signed-off databases and the
sign-off outputs of S8 and S11 (engine LEF, GDS, Liberty at SS, TT and FF, netlist and SPEF; the top's
GDS, LEF, Liberty at three corners, netlist, SPEF and one resolved SDC per mode; flat reports; the
H-tree scripts; a manifest). Run H1, at 83bdb9a with a clean tree, took 14 min at 4 threads, at most
6.1 GB a process. Sign-off's SS,
TT and FF extractions are byte-identical (one set of RC rules), so each level has one SPEF. The top's
GDS already held the engine's layout, since the flow merges it; the merge step checked it (236 cells,
eight instances of ``polar_engine`` with 609,745 shapes).

A fresh OpenSTA session per mode and corner on the hand-off's own files reproduces S11:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps), H1 / S11
     - hold (ps), H1 / S11
   * - func, SS
     - 8.3 / 8.3
     - 44.4 / 44.4
   * - func, FF
     - 196.0 / 194.5
     - 9.6 / 12.0
   * - scan_shift, SS
     - 3,851.9 / 3,851.9
     - 26.8 / 26.8
   * - scan_shift, FF
     - 4,214.0 / 4,214.9
     - 2.4 / 5.0

The resolved SDC counts every port delay from the reference register that sign-off chose at SS. At FF
sign-off chooses its own, whose arrival differs by up to 2.2 ps, so the hand-off reads port hold at FF
up to 2.6 ps lower than S11. We kept the SS choice because it matches the setup margin exactly and is
pessimistic at FF; the integration notes state it. A copy with a 10 ps longer period fails the
comparison, as does a sign-off report without one of the figures.

Worst slack at the hops between the levels in the flat run (``flat/hops.txt``, 258 lines; setup in
``func`` at SS, hold in ``func`` at FF):

.. list-table::
   :header-rows: 1

   * - hop
     - setup (ps)
     - hold (ps)
   * - result chain, engine k to k+1
     - 483.8 (3 to 4) to 576.0
     - 68.5 (1 to 2) to 113.6 (3 to 4)
   * - chain stop, k+1 to k
     - 622.6 to 667.8
     - 64.2 (6 to 5) to 103.2
   * - ``u_engine_7`` to the collector
     - 688.6
     - 39.7
   * - spine to engine, LLR broadcast
     - 92.9 (engine 0) to 109.2 (engine 7)
     - 68.5 or more
   * - spine to engine, dispatch
     - 79.6 (engine 3) to 123.6 (engine 4)
     - 60.7 or more
   * - spine to engine, reset
     - 636.6 or more
     - 51.1 (engine 3)
   * - engine to spine, ``dispatch_free``
     - 487.0 or more
     - 59.3 (engine 6)

No hop is tight, so the engine's port budgets stay at 50% in and out. The hops that the plan names as
the hold hazard (``u_engine_1`` to ``u_engine_2``, ``u_engine_5`` to ``u_engine_6``) keep 68.5 ps and
more of hold at FF.

Margins read
------------

Neither margin is a miss, and neither level was rebuilt this pass, so both stand as written down.

Setup, +8.3 ps at SS in ``func`` (S11, S14), from ``dci_ready`` to
``u_dci_collector.ended_count_plus_one[8]``::

    0.5595    1.0309 ^ input external delay
    0.0253    1.0563 ^ dci_ready (in)
    0.0205    1.0767 ^ input228/Y (BUFx12f_ASAP7_75t_SL)
    0.0190    1.0957 ^ _38872_/Y (OR2x2_ASAP7_75t_SL)
    0.0372    1.1329 ^ _38888_/Y (AND4x2_ASAP7_75t_SL)
    ...       (NOR2, OR2, OR3, OR2, OR3, OR3, XNOR2, AND2)
    0.0000    1.3498 ^ u_dci_collector.ended_count_plus_one[8]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
              1.4243 ^ .../CLK, less 30 ps uncertainty and 36.2 ps setup: 1.3581 required

* The input delay (55% of the period) counts from the reference register's clock pin at 471.4 ps, while
  the counter's own flop is clocked at 407.1 ps, so 64.3 ps of the 45% left inside is lost to that
  offset before any logic.
* The RTL makes ``dci_ready`` the last input of the choice (``output_free``), but the counter's enable
  (``header_taken``) is folded by synthesis into the 9-bit increment, so ``dci_ready`` enters at the
  head of a carry chain of ten cells (319 ps from the port to D).
* What would raise it: a port register on ``dci_ready`` (an RTL change after freeze, which would add a
  beat to the stop's round trip and so to the chain buffer's depth), or the enable as a mux after the
  increment, held through synthesis, or the counter's flops clocked later by up to 60 ps where their own
  next paths allow it. Any of them needs the top rebuilt and signed off again.

Hold, +5.0 ps at FF in ``scan_shift`` (S11, S14), from ``axi_wdata[26]`` to
``u_register_port.u_axi_lite_slave.access_wdata[26]``::

    0.0000    0.2574 v input external delay (reference u_dci_collector.u_result_fifo.write_pointer[2]/CLK)
    0.0055    0.2629 v axi_wdata[26] (in)
    0.0144    0.2773 v hold12038/Y (BUFx2_ASAP7_75t_R)
    0.0108    0.2881 v input209/Y (BUFx2_ASAP7_75t_L)
    0.0143    0.3024 v _36795_/Y (AO21x1_ASAP7_75t_R)
              0.2863 ^ .../CLK behind u_axi_clock_gate, plus 10 ps uncertainty and 1.2 ps hold: 0.2975 required

* The AXI registers hang behind the AXI clock gate on the wide gated branch and are clocked 28.9 ps
  after the reference register, so an input with no minimum delay outside must cover that offset, the
  uncertainty and the hold time (40.1 ps) with 45.1 ps of its own.
* What would raise it: one more hold buffer on each AXI input in the last ECO round (a hold margin above
  the 10 ps it used), or the AXI gated branch balanced about 20 ps earlier, which the worst setup path
  captured by the AXI clock (+194.5 ps at SS in S11) can afford, once the hold of paths launched there
  is checked. Both need the top's ECO and its sign-off again.

More drc draws
--------------

Engine draws with ``--seed 16`` to ``39`` (``signoff run signoff/polar_engine.toml --only drc --seed N
-j 3``, 7 to 8 minutes each, on S8's GDS beside the other runs) all passed, with no marker beyond the
rules that stock blocks break. With S8's draw and seeds 1 to 15, the 40 draws cover 159 of the engine's
180 windows (``scripts/drc_window_cover.py``). Seeds 16 to 23 added 6 windows, 24 to 31 four and 32 to 39 none,
so the sample seems never to pick the 21 windows that no draw has covered; they stay unchecked.

Top draws with ``--seed 7``, ``8`` and ``9`` (``-j 4``, 67 to 70 minutes each, on S11's GDS beside
S15) passed too, with 870,013 to 880,010 markers in the rules that stock blocks break and none beyond.
With S11's draw and seeds 1 to 6, the ten draws cover 1,471 of the top's 1,870 windows (1,273 after
seven draws); 100 windows lie in every draw. The 399 windows that no draw has covered stay unchecked.

Two more top draws, ``--seed 10`` and ``11`` (``-j 4`` each, side by side, 05:30 to 06:51, 69 and 72
minutes, about 3 GB each, on S11's GDS in the project's home while the release clone ran its hand-off),
passed with 872,440 and 879,466 markers in the rules that stock blocks break and none beyond. The twelve
draws cover 1,573 of the top's 1,870 windows (84.1%); 97 windows lie in every draw.

Three draws with seeds 12, 13 and 14, started side by side at 06:54, stopped at 07:00 without a result:
the build disk filled while they cut their window GDS files (about 4.7 GB a draw), and each ended with
``No space left on device`` (errno 28). Their folders were removed, along with the top's superseded flow
variants from T5 to T10 (about 7.7 GB; the flow's ``base``, ``eco`` and ``final`` were kept), and seeds 12
and 13 were drawn again at ``-j 7`` each (07:25 to 08:08, 42 and 43 minutes). Both passed, with 872,758
and 875,825 markers in the rules that stock blocks break and none beyond. Seed 14 was not drawn again.
The fourteen draws cover 1,647 of the top's 1,870 windows (88.1%); 95 windows lie in every draw. The 223
windows that no draw has covered stay unchecked.

S15: the release run from a clean clone
---------------------------------------

A clone of the project at 1b4bc1c was made beside the project's home, so that the lock folder lies
beside it, with ``build/`` linked to an empty folder under the build cache, and ``make signoff
RELEASE=1`` was started there at the default 8 threads (21:04). It builds both levels from RTL, signs
each off with the release bars and the record compared, and runs the layout checks; ``make handoff``
follows it.

The engine came out as in E9 and S8, with every stage through its via stage done by 22:41. The base
run's DEF and routed netlist, the final DEF and netlist, and the final GDS (``scripts/compare_gds.py``,
dates left out) are equal to the signed-off ones. The synthesized netlist differs only in Yosys's
``src`` attributes, which name the clone's path. The databases from global routing on are not equal
byte for byte, although the DEFs written from them are.

The engine's sign-off in the clone (``signoff run signoff/polar_engine.toml -j 8 --release``, 22:41 to
about 23:00) gave **SIGNOFF PASS polar_engine, 29 checks**, with lock, goals and record PASS and the
same figures as S13 (setup +26.4 ps, hold +8.8 ps, 16,664 um2, 48.4 mW). The engine's views for the top
(Liberty at SS, TT and FF, LEF, insertion) written in the clone are equal to those the top was built
and signed off with.

The top followed on the clone's engine views: synthesis to the tree by 23:11, global routing by 23:15,
detailed routing 88 minutes (to 00:42), and the base run's report and GDS by 00:49. Its placed and
tree databases, and its routed DEF and netlist, are equal to T11's. The ECO rounds started at 00:49.

The ECO's rounds 0 to 3 took 4 minutes and round 4 (every net routed again, 12,613 markers to 0) ran
from 00:52 to about 02:27. Every round's database, and the ECO's final database, DEF and netlist, are
equal to T11's variant ``eco`` (MD5), and its GDS is equal once the date records are left out
(15,879,958 records). The run was stopped at 02:32, as the stage ``eco-final`` began, because the
working session had to end; that stage's partial results were removed.

The next session ran ``make signoff RELEASE=1`` again in the same clone and build folder, with the
tracked files set to an older date than the build results (their content unchanged), so that make took
up where the run had stopped (02:53, 8 threads). It ran the engine's sign-off once more (**SIGNOFF
PASS polar_engine, 29 checks**, lock, goals and record PASS, by 03:10), then ``eco-final`` (03:10 to
04:22, at most 28.6 GB in detailed routing). Its round database, the final database, DEF, netlist and
fill SDC are equal to T11's variant ``final`` by MD5; the SPEF differs only in its date line and its
last line's newline, and the GDS is equal once the date records are left out (15,886,229 records).

The top's sign-off with the release bars (``signoff run signoff/pdcch_decoder.toml -j 8 --release``,
04:22 to 05:08) gave **SIGNOFF PASS pdcch_decoder, 30 checks**, with lock, goals (180,591 um2, at most
183,000), levels and record PASS. Every figure and check text in its report equals S14's but the
simulation times, the folders named and the checksums of the GDS files (dates) and of the synthesized
netlists (Yosys's ``src`` attributes name the clone's path): setup +8.3 ps, hold +5.0 ps, coverage
99.6% and 99.2%, mutants 27 of 30 and 17 of 20. The engine's report equals S13's in the same way.

The layout checks followed (05:08 to 05:27) and passed: floorplan at both levels (engine utilization
53.8%, channels 10.02 um, 18 chains with 0 non-scan flops), SLVT share 13.3% and 9.5%, hold buffers
1.32% and 4.44% of cell area, insertion 500.4 ps, skew 47.1 ps, tap spread 9.6 ps, flat timing +8.3 ps
setup and +5.0 ps hold, and all 18 chains shifting intact. Excerpt: ``runs/excerpts/release_S15.txt``.

The clone was then brought to c40115f (``git pull`` from the project's home, fast-forward), whose
commits after 1b4bc1c change no RTL, constraint, flow configuration or sign-off configuration (``git
diff --stat 1b4bc1c c40115f``: documents, run records, hand-off scripts, the picture rule, one report
target, and the report options of ``flat_timing.py`` and ``clock_insertion.py`` with their common
module). The tracked files were set to the old date again; ``make -n handoff`` then listed only
hand-off steps. ``make -k checks-layout`` at c40115f passed with the same figures (05:43 to 05:54).

Hand-off on S15 (H2)
--------------------

``make handoff HANDOFF_SIGNOFF_RUN=S15`` in the release clone at c40115f (05:27 to 05:41, clean tree)
wrote the 38 files of the hand-off with their manifest. The merged GDS, the resolved SDC of each mode
and the reproduction passed their checks, and a fresh OpenSTA session on the hand-off's files gave
the same figures against S15 as H1 against S11 (setup +8.3 ps at SS in ``func``, hold within 2.6 ps
of sign-off at FF). Against H1's manifest, every file has the same SHA-256 except both GDS files, equal
once the date records are left out (``scripts/compare_gds.py``), both SPEF files, which differ only in
their date line, and the reproduction report, which names S15 for S11.

Release 1.0
-----------

S15 and H2 sign release 1.0: both levels rebuilt from RTL in a clean clone with the lock beside it,
SIGNOFF PASS with the release bars at both levels, every layout check passing, and the hand-off built
from the release run's outputs. The README declares it, with the commit tagged ``v1.0``.

