.. =============================================================================
.. 07_correlation.rst       Flow figures against sign-off's
.. =============================================================================

=======================================
Run 7: flow figures against sign-off's
=======================================

Three figures of the flow disagreed with sign-off's: the static drop, the
slack of the reset feedthroughs to ``kp_tready`` and ``hom_valid``, and the
port timing of the hand-off views. Each was read at its cause on the layouts
of runs 5 and 7, with the same inputs given to both sides.

Static drop
-----------

The grid was sized for 16 mV (2.5%) at about 105 mW by the flow's own
analysis of the placed block, and sign-off reports 0.22% at 59.9 mW. Both
feed the grid over all M7 straps, and both take the same sheet and via
resistances. The difference is the power map. The sizing rule toggles every
net at 0.1 and gives the cells 84 to 95 mW, while the workload gives them
13.4 mW. The cells' current climbs from the rails through via stacks to the
M5 straps and sets the worst drop, and the macros' 46.5 mW enter at their M4
pins under the M5 straps. Given sign-off's power of every instance, the
flow's analysis reads within 8% of sign-off, the rest being how the two
solvers spread a macro's current over its pins.

The table gives the layout of run 7. The flow's rows are ``make ir-drop``,
which reads the power table of the whole sign-off of the same layout.

================================ ======= ======== ================ ================
Analysis                         Supply  Power    VDD              VSS
================================ ======= ======== ================ ================
Flow, sizing rule (toggle 0.1)   0.63 V  109.0 mW 9.06 mV (1.44%)  9.11 mV (1.45%)
Flow, workload power map         0.63 V  59.5 mW  1.51 mV (0.24%)  1.58 mV (0.25%)
Flow, workload power map         0.70 V  59.5 mW  1.36 mV (0.19%)  1.42 mV (0.20%)
Sign-off ``ir``                  0.70 V  59.5 mW  1.51 mV (0.22%)  1.52 mV (0.22%)
================================ ======= ======== ================ ================

The grid was not changed. Specification section 8.5 now names sign-off's
figure as the block's share of the chip's budget and the sizing rule as a
bound. Current density was not checked, because the kit's LEF gives no
limit.

Reset feedthroughs
------------------

The flow's routed timing read ``core_rst_n`` to ``hom_valid`` 72 ps worse
than sign-off at SS on run 5 (-34.8 ps against +37.9 ps). Three causes add
up:

- The router's estimate of sign-off slowed the data path by about 23 ps. From the
  clock tree on, the flow now times with the libraries' tables, as sign-off
  does (run 6).
- The port budgets count from a reference register's clock arrival. The
  router's timer launches the input from the late arrival at that register
  and captures the output at its early arrival for setup (late for hold),
  with no reconvergence credit, while sign-off's timer reads the same
  arrival at both ends, so the latency cancels. The router therefore
  charges the spread between early and late arrival: 47.4 ps at SS and
  28.3 ps at FF on run 7. No constraint is right for both timers: a bound
  with ``-ignore_clock_latency`` read -276 ps in sign-off's timer.
- The two extractions differ by 1 to 3 ps on these paths.

``make timing-compare`` prints the flow's slack with the spread added back
beside sign-off's. On run 7 they agree within 1.6 ps.

=================== ================ ================ ================ ================
Slack (ps)          SS setup         SS setup         FF hold          FF hold
                    ``kp_tready``    ``hom_valid``    ``kp_tready``    ``hom_valid``
=================== ================ ================ ================ ================
Flow, run 5         -4.0             -34.8            -2.1             -18.0
Flow, run 7         +12.5            -8.7             +10.5            +5.5
Flow + spread, 7    +59.9            +38.7            +38.8            +33.8
Sign-off, run 7     +61.5            +40.1            +38.0            +33.3
=================== ================ ================ ================ ================

The flow's own reading of these two ports stays lower by the spread, so its
repairs still spend a few cells on them. Every other output reads 15 to
32 ps worse in the flow for the same reason, less the credit that the
router gives against the launching register.

Hand-off parasitics
-------------------

The hand-off SPEF was a copy of the flow's, which the router extracts with
the stack's trimmed rules file and no via resistance. On run 5 it held
71.69 pF of net capacitance against sign-off's 68.58 pF, and the hand-off
SDC check read the ports up to 8.6 ps apart from sign-off. The hand-off
SPEF is now extracted from the final DEF with the kit's rules file and the
kit's via resistances (``flow/handoff_spef.tcl``), which gives sign-off's
SPEF apart from its date. The check then agrees within 2.4 ps in both modes
at both corners.

The flow's own extraction, which its repairs and reports use, still reads
about 4.5% more net capacitance than sign-off's. With the same trimmed rules
the open extractor reads 12.5% more, so the stack derivation's rewrite of
the rules file changes more than the layers it removes. This was not
followed further, and the flow's timing is pessimistic by it.

Hand-off SDC
------------

``make check-handoff-sdc`` on run 7 read each hand-off SDC with only the
kit's Liberty, the hand-off netlist and the hand-off SPEF. Both SDCs are
plain (no line that is not SDC), hold the same 2,117 commands as the mode's
own SDC, 1,396 of them with a resolved reference pin, and give every port
group within 5 ps of the whole sign-off of run 7 in both modes at SS and FF.
The worst slack of all paths agrees within 0.9 ps::

    func   SS     setup  worst of all        22.7      22.7    -0.0
    func   FF     hold   worst of all         3.3       2.8    -0.4
    port timing func SS: pass, every port group within 5 ps of sign-off

The same check failed on the bad copy, on both of its faults (the
``core_rst_n`` budget 100 ps late, ``hom_ready`` without its reference
pin). Plain OpenSTA leaves the registers behind the kit's clock gates
untimed in scan shift, because the gates' clock arcs carry a condition that
``test_mode`` fails; the check reads copies of the sequential libraries
without that condition, as sign-off times those registers.
