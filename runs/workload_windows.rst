Peak workload for IR and EM
===========================

The review of the plan (case S4) asked for the drop and the EM limits to be
met at the peak workload, which the specification first took as playback plus
the correlator at its search activity plus the estimator and table writes at
their walk activity, combined. The correlator and the estimator share the
read port of the inactive record pair and never run together, so the peak is
the higher of the two windows of the sustained run. Each window lasts
several microseconds (the search 47.2 us, the walk 4.2 us), long against the
supply grid's own time constants, so each acts as a static load.

The sign-off configuration now reads the window as a variable, and
``make signoff`` runs power and ir on both. Runs alone on the layout that the
flow built after the clock and ECO changes of this round (power and ir of
each window, with their own output folders):

=========================  ==================  ==================
Figure                     Search window       Walk window
=========================  ==================  ==================
activity (ns)              244,602 to 291,842  317,056 to 321,271
power                      97.5 mW             142.4 mW
macros' share              38.8 mW             84.0 mW
static drop, VDD           0.399% (4.79 mV)    0.513% (6.16 mV)
static drop, VSS           0.427% (5.13 mV)    0.498% (5.97 mV)
=========================  ==================  ==================

The walk is the peak: every lane's SNL table is written and read in it
(9.35 mW each against 4.4 mW in the search). The recorded sign-off run reads
the walk window, and the EM check takes the larger current of the two runs at
every strap and via. The drop stays well inside the 1.6% limit in both.
