Release 1.1 on the ECO database of run full-12
===============================================

Run ``full-12`` is one ``make signoff NUM_CORES=8`` from a fresh clone of commit ``2ea43f8``: the flow to GDS, sign-off's
extraction of it, the ECO stage that repairs hold in every timing mode on that extraction, and the whole sign-off run
of the ECO's database (record ``2026-12-24-eco-hold``). Inside the clone the lock is out of reach, so that run gave 28
checks. The same database was judged once more from the project's own tree, where the lock is in reach, with
``signoff run signoff/kwango_moe.toml --release -D variant=full12 -j 6``, the variant pointing at the clone's ECO
results. It took 46 minutes beside other work.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 639 s
   PASS  routing      6 of 6 items passed, 1577 s
   PASS  ir           3 of 3 items passed, 2146 s
   PASS  drc          3 of 3 items passed, 2685 s
   SIGNOFF PASS kwango_moe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of that run equals the clone's run (setup +23.0 ps, hold +7.9 ps in every mode at the fast corner, IR
drop 1.984%, 74.37 mW, 46,991 cells placed). No flow file changed between ``2ea43f8`` and the release commit, so
``make signoff`` at the tag rebuilds this database.

Hand-off views
--------------

``make handoff -j2 FLOW_VARIANT=full12 HANDOFF_RUN=full-12 SIGNOFF_OUT=build/signoff/release_full12 NUM_CORES=2``
built every view from the release database and sign-off's output, each timing model in a session of its own corner,
and read them back:

.. code-block:: text

   ok    func_fast: worst hold slack 7.88 ps against sign-off's 7.88 ps (difference +0.00, tolerance 1.0)
   ok    func: the fast model's clock-to-output is at most 0.85 of the slow model's at every output (latest clk slow 638.5 ps, fast 409.4 ps, pclk slow 198.4 ps, fast 112.3 ps; largest ratio 0.714 at xbar_tx_combine)
   ok    func_fast: the model's clock-to-output agrees with the flat block's latest arrival within 10 ps at all 12 probed outputs (largest difference at src_in_ready: block 279.95 ps, model 273.19 ps)
   handoff check: 320 passed, 0 failed

That read-back ran with a checker whose outline item accepts an edge short of a whole bump site. Run again on the same
views with the checker of the release commit, whose item asks for whole sites, it also passed 320 of 320
(``outline 150 x 250 um lies on the 50 um bump grid``).

The hold margin inside the block is now 7.9 ps, against 0.4 ps in release 1.0. Flat timing at a top was not run.
The integration notes give this run's figures.

Own checks
----------

The own checks on this database are those of ``full-12``: clamps, clock supplies, scan shift through all 16 chains,
four-state and SLVT share (4.73%) pass. The clock tree (116.5 ps skew at the slow corner, 96.2 ps at the fast one,
late against early with the 5% derate) and the starting utilization (50.4%) fail and stay in ``signoff/pending``.

SRAM power
----------

The ``sram_power`` tool row was tried a sixth time on this database with sign-off 1.6d:
``macro_mw.fakeregfile_64x64 = -1.70`` in a copy of the configuration outside the tree, ``--only power``.

.. code-block:: text

   ERROR power        0 of 1 items passed, 557 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

The register file keeps its Liberty power, 1.70 mW above the specification's 3 mW, in the power and IR figures.

Not run
-------

The own checks were not repeated on the release database, because it is the clone's database itself. The layout
picture in the README was redrawn from this database's GDS. Power, IR drop and slack at SRAM pins rest on
typical-only SRAM views and are estimates.
