024 Deep-mode DRC of the top to completion
==========================================

The deep-mode run of the kit's rules (``make top-drc-deep``) had last ended
on the top of release 1.0. On the top of release 1.1 (run 018e) it was
stopped after an hour, so that the release run had the machine. It ran
to completion on two tops: the release 1.1 top, and the top laid out again
with the shift constraints of run 021, which is the layout that the next
release rebuilds. Both ran with four parts, beside other work that left the
runner at least four cores, in the same command as the make target::

    python3 scripts/top_drc_deep.py --gds GDS --topcell srr_top --run-dir DIR --parts 4

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Top
     - GDS (sha256, first 16)
     - Wall time
     - Markers
   * - release 1.1 (run 018e)
     - ``c2bd7d8b35563e23``
     - 1 h 57 min (7,021 s)
     - 512 ``metal1_pin_Offgrid``
   * - shift constraints of run 021
     - ``02e2a5c60298cf15``
     - 1 h 53 min (6,787 s)
     - 512 ``metal1_pin_Offgrid``

Each run covers the main and the extra (maximal) rule sets in deep mode,
without the density and antenna decks, as sign-off runs them. The runner
wrote one results database, and the summary line of the script reads::

    metal1_pin_Offgrid       512
    top_drc_deep: FAIL, 512 markers in 1 results databases (.../srr_top/final.gds, deep mode, main and extra rules, no density or antenna rules)

Every marker lies in cell ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, the kit's
single-port memory of the relabel window, as found in run 013. No other rule
has a marker, so the ``top_drc_deep`` row of ``signoff/pending`` stays open
with the figure of these runs. The peak memory of the runner was 8.1 GB.

Not checked
-----------

- The partition alone was not run in deep mode here. Its last deep-mode
  result is that of run 013 (off-grid table only, no marker).
- The density and antenna decks are outside this run, as in sign-off.
