r03: mutants and coverage
=========================

The sign-off command's mutant and coverage checks were run on both
configurations (``--only lock,design,bench,coverage,mutants``), first on the
cases as the model's first scenarios wrote them, then after the scenarios
were extended. The draw is the same in both runs.

=============  ==================  ==================  ====================
Config         All modules         Control logic       Lines, branches
=============  ==================  ==================  ====================
iqe_top        27 -> 29 of 30      15 -> 18 of 20      501/501, 191/191
iqe_channel    29 -> 30 of 30      17 -> 17 of 20      274/274, 114/114
=============  ==================  ==================  ====================

The bars are 26 of 30 and 14 of 20. Five survivors got better tests: the
filter's saturation on channel 2's Q output (the workload's second profile
now drives both outputs of every channel to both rails), channel 6's STATUS
while BUSY and DSPRST are set, a commit select stuck at 1 (a settings write
during a clk_dsp reset now comes back refused in that mutant), the REQ clear
held off by ``started`` (node 4 then shows XFER during the reset), and a
settings select stuck at 1 (an extra transfer shows as XFER after the
release). The one uncovered branch, the pending flag of a transfer, is now
reached by a DELAY write that lands at the first edge after a reset's
release.

Survivors left, each with the reason no port sequence shows it:

* ``head`` of the delay line reset to 32 instead of 0: every address is
  relative to ``head``, and the fill count masks all that was written
  before an enable or a reset.
* ``reading`` of the ring node inverted: the register then toggles between
  headers, but it is read only at the data byte, two edges after the header
  that loads it, when its value is right again. This rests on that argument;
  an induction proof did not close in the time given.
* The data-path clock gate's enable and the flush count (three mutants):
  they only keep the clock running while the channel is disabled, when every
  stage computes zeros and no valid bit is set.
* The delay-line memory's ``~test_mode`` stuck: it differs only with
  ``test_mode`` at 1, which the interface defines for test modes only.

Run times, on four threads beside layout jobs: iqe_top 7 min 38 s (mutants
455 s), iqe_channel 1 min 42 s (mutants 100 s). The eleven bench runs take
1.1 s together in Verilator.
