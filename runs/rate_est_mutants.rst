Mutants of the whole design
===========================

Sign-off draws 30 mutants over all modules of the top, slices included, and
wants the top-level testbench to catch 26. In release-2 it caught 25, and the
top ended SIGNOFF OPEN on that row alone. A release allows no open row, so
the five survivors were looked at again, one attempt after another.

Survivors
---------

Each survivor was traced from the mutated term to the ports, and the
testbench notes (section Mutants) give the reasoning for each. Four of them
change nothing that reaches a port from any state after a reset: the skid
and pin terms of ``held`` in an ingress stage, the reset branch of
``ingress_empty``, and the ``starting`` and ``drained`` terms of a lane. The
fifth, the expansion clock gate with its ``!rst_n`` term inverted, changes
the ports only when the design powers up with ``expand_clock`` low and
``cost_expand`` busy. From all zeros, as the RTL runs start, that state never
occurs.

Longer proofs (mut-p30)
-----------------------

Sign-off replaces a mutant that a proof shows to change no output. None of
the five was replaced, so the first attempt gave the proofs ten times the
time with ``patience = 30`` in a copy of the top's configuration, on commit
a018e5a, running only the mutant check::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The proof commands kept their limits of 20 s and 63 s of processor time, so
``patience`` does not reach them, and the same five survived. The setting
went back to 3.

Random power-up (top-function-1)
--------------------------------

The second attempt tested the power-up state that the gate mutant needs. The
simulator can start every register and memory at a random value
(``+verilator+rand+reset+2`` with a seed), which is what a real power-up
gives, and the design must then reach its defined state through the resets
alone. The bench was built by hand with and without the mutant, and its
``core_reset`` and ``apb_reset`` runs were run from eight seeds each:

=======================  ==========  ==============
Seed                     RTL         gate mutant
=======================  ==========  ==============
1, 2, 4, 5               pass        fail
3, 6, 7, 8               pass        pass
=======================  ==========  ==============

With seed 1, ``core_reset`` failed with 381 errors, wrong rates first. With
seed 2, ``apb_reset`` also read back a probability word that differed from
the one written. Both runs now take a random power-up, ``core_reset`` with
seed 1 and ``apb_reset`` with seed 2 (commit 735d992). Sign-off's function
group on that commit then passed::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 981 s

=======================  ==============  ==============
Draw                     release-2       top-function-1
=======================  ==============  ==============
all modules (bar 26)     25 of 30        26 of 30
control logic (bar 14)   19 of 20        19 of 20
=======================  ==============  ==============

The four other survivors stay, with their reasons in the testbench notes.
Only these two runs start from random values, each from one seed, so a fault
that shows from a few start states alone can still pass them.

More random starts (top-function-2)
-----------------------------------

Release 2.0 sets the slice's level FIFO depth to 87, and the design's state
grows and shifts with it, so the random values that seeds 1 and 2 give land on
other registers. CI's draw on the 2.0 RTL caught 25 of 30, with the gate
mutant (number 19) among the survivors::

    FAIL  mutants      1 of 2 items passed, 414 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The mutants' bench was run by hand on all twelve runs from random power-ups,
three seeds a run, with and without the mutant. Every run passed without it,
and about half of the runs and seeds caught it, from every kind of run. So the
mutant needs a random start with ``cost_expand`` busy and ``expand_clock``
low, which any run can give, and picking two seeds again would hold only until
the state moves next. Nine more runs now power up from random values, each
with the next seed in the run list (3 to 11), and ``workload`` keeps the
default start for the power figure. With these seeds ``isolated``,
``expansion`` and ``fields`` catch the mutant. Sign-off's function group on
the 2.0 RTL then passed (``signoff run signoff/rate_est.toml --only
lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 708 s

=======================  ==============  ==============
Draw                     CI on 2.0 RTL   top-function-2
=======================  ==============  ==============
all modules (bar 26)     25 of 30        26 of 30
control logic (bar 14)   19 of 20        19 of 20
=======================  ==============  ==============

The same four survivors as before remain in the draw over all modules.
