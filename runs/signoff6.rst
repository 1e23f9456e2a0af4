.. =============================================================================
.. signoff6.rst
.. Whole run from a clean checkout, closure work in
.. =============================================================================

=============================================
signoff6: whole run from a clean checkout
=============================================

A clean clone of commit e192c4d, with an empty build folder, ran ``make
signoff``: synthesis, every layout stage to GDS (73 s on 8 threads), the whole
sign-off run with ``--record`` (both modes, every corner, 8 threads) and the
project's own checks, in 2,029 s together. The commit holds the frozen RTL,
the flow of run signoff5, the balanced-chain check, the stage-5 bound, the
reset sweeps and patience 12.

The run ended SIGNOFF OPEN: 27 checks passed and mutants, on the pending list,
stayed open at 25 of 30 caught. Every own check passed. The layout is the same
as in run signoff5 to the figure, since the flow is deterministic at a fixed
thread count.

The report's closing lines are given below::

  OPEN  mutants      1 of 2 items passed, 1592 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: control: set aside by rule, without proof, and redrawn: 111, 112
  figures: ... setup_slack_ns=0.031968 hold_slack_ns=0.011471 timed_endpoints=50846 ...
  SIGNOFF OPEN clarinet_srs (not signed off): 27 passed; open: mutants; not applicable:
  frozen, antenna, rebuilt, levels, faults, record
  check-scan: PASS 11238 flops in 8 chains of 805 to 1491, pattern out of every chain after its length
  check-clock: PASS max 320.0 ps, min 170.6 ps over 10433 flop and 9 macro clock pins
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.7% of full (limit 40%)

The main figures are listed in the table.

============================== ==================== ==============================
Figure                         Value                Limit
============================== ==================== ==============================
setup slack, func SS           +32.0 ps             0
hold slack, func FF            +11.5 ps             0
port skew, clk at SS           10.3 ps              47.05 ps
mean port clock arrival, clk   241.8 ps
clock slew at TT               29.9 ps              60 ps
static IR drop, VDD / VSS      0.48% / 0.42%        2%
DRC beyond stock classes       0                    0
logic cells                    38,774
cell area                      8,280 um2
wire length                    306 mm
power, workload at TT          55.3 mW
lines / branches covered       97.1% / 93.4%        90% / 90%
mutants caught, all / control  25 of 30 / 19 of 20  26 / 14
insertion delay, SS            170.6 to 320.0 ps    350 ps
flops behind clock gates       98.5%                90%
SLVT share of cells            8.5%                 28%
idle / quarter power share     6.5% / 36.7%         15% / 40%
============================== ==================== ==============================

The survivors are the same as in run signoff5 (2, 4, 9, 25 and 26, and 110 in
the control draw). Run record mutants12 gives what each changes and why no
port sequence shows it.

Not run here: the hand-off views and the release bars (run record release1).
