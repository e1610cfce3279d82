.. =============================================================================
.. 08_release.rst           Release 1.0 of the fme block
.. =============================================================================

============================
Release 1.0: layout of run 7
============================

Release 1.0 is the layout of run 7. Its figures were recorded by a whole
sign-off with ``--record`` at commit ``9716ecb`` (``runs/signoff.csv``,
committed in ``5c71e782b893``), which gave::

    SIGNOFF PASS fme: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

Release run
-----------

A fresh clone of commit ``5c71e782b893`` (release 1.0), with an empty build
folder, an empty home folder and only the tool paths in its environment,
ran::

    make views handoff route-picture
    make signoff SIGNOFF_FLAGS=--release

The first command rebuilt every stage from synthesis to the GDS and the
hand-off views in 891 s. Its final DEF is the same byte for byte as that of
the recorded run (SHA-256 ``7f6eb08ee9025d37...``). The second found every
stage up to date, ran the whole sign-off with the release bars and the
project's own checks, and took 1,896 s. It gave::

    SIGNOFF PASS fme: 30 passed; not applicable: frozen, antenna, levels, faults
    whole sign-off: every step passed

The release bars found nothing open, with ``signoff/pending`` empty, and
``record`` held every figure to the recorded ones (17 of 17 items). A
whole sign-off of run 7 was running beside the first command for part of
its time, so the build time is an upper bound.

Excerpts of the release report (``report.json``)::

    slack   setup/func/SS         0.022665 ns (at least 0), u_scorer.g_one.macro_pipe[1]$_DFF_P_/QN
                                  to u_scorer.g_lane[0].u_lane.u_x1[37]$_DFF_P_/D
    slack   output_setup/func/SS  0.040121 ns (at least 0), core_rst_n to hom_valid
    slack   hold/func/FF          0.003269 ns (at least 0), u_solver.fetch_c_pick[1]$_DFF_P_/QN
                                  to u_scorer.u_stop.mul_a[27]$_DFFE_PP_/SI
    clocks  port_skew/func/SS/core_clk  0.0069795 ns (at most 0.05555), 0 of 1975 port registers over
    ir      drop/VDD              0.21529 % (at most 3), 1.51 mV at u_match_list.u_list0.u_macro
    size    cells                 47633 cells (at most 1.5e+05), buffers and ties aside
    figures placed_cells=52902 cell_area_um2=8383.5 utilisation_pct=52.6 die_area_um2=44287
            power_mw=59.54 clock_latency_ns=0.286 clock_skew_ns=0.0191 drc_violations=0

The own checks on the same layout passed: the four-state reset check, the
scan shift through all eight chains of the final netlist, the SLVT share
(4.7%), no shape above M7 in the GDS, and the clock tree report.

Hand-off
--------

``make handoff`` built the GDS, the LEF abstract, the Liberty at SS and FF,
the scan netlist, the SPEF, the SDC of each mode, the stack derivation
script and the derived technology LEF into ``build/fme/handoff/`` with
their SHA-256 sums. The committed LEF and Liberty equalled the rebuilt ones
(``rebuilt``, 3 of 3). ``make check-handoff-sdc`` passed on run 7 in both
modes at SS and FF (``runs/07_correlation.rst``).

What is not covered
-------------------

The four checks that sign-off reported as not applicable are these:

- ``frozen``: the configuration freezes no file.
- ``antenna``: the ASAP7 kit has no antenna rules, and no antenna check was
  run on the block.
- ``levels``: the macros are SRAMs with no layout, not hardened blocks, so
  the block has one level.
- ``faults``: no fault is listed for the sign-off run. The project's own
  checks are each seen to fail on a bad input by ``make check-faults``,
  ``make check-floorplan`` and ``make check-handoff-sdc``.

Sign-off's DRC ran the kit's deck on 97 of the die's 481 windows and did
not judge 77,032 markers in 13 rules that stock blocks break too. The kit
has no LVS deck and no macro layout, so LVS traced connectivity with the
macros as their LEF pins. Against the RTL, 8,923 of 9,951 next states were
proved and the rest compared in 64 random runs. The macros' timing and
power rest on their typical-only Liberty.
