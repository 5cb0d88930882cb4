==========
Throughput
==========

The ``workload`` run sends on every cluster credit with uniform addresses and measures the delivered flits per cycle
over a 12,000-cycle window after a 1,000-cycle warm-up. The limit is 3.95 and the target 4.0.

.. code-block:: text

   figures: bench_flits_per_cycle=3.97 bench_cycles=14101 bench_accept_to_port_cycles=6 bench_credit_return_cycles=5

That figure is from the bench's default seed. Over ten seeds of the same run on the RTL the figure ranged from 3.928 to
3.970, with a mean of 3.945, so the limit is met by the default draw only and is listed as a miss. The cycle model of
the same workload (``python3 model/throughput_model.py``) gives:

.. code-block:: text

   banks  credits  mean   lowest  highest  (flits a cycle, 10 seeds)
       3       66  3.937  3.921   3.961
       4       67  3.938  3.924   3.961
       5       68  3.939  3.925   3.962

Cause
=====

A slice that has used its 67 credits takes one flit a cycle, so the flits for it pile up at the heads of the four-entry
port queues. Because the queues are first in, first out, the flits behind them for the other slices wait too, and
within a few hundred cycles most of the 32 queue entries hold flits for the full slice while the other slices run dry.
A trace of the cycle model shows slices with fewer than five stored flits while one slice holds 63 and seven of the
eight queue heads wait on it.

The same model with one change at a time (``--credits``, ``--skip-below`` and ``--port-depth``, ten seeds each):

.. code-block:: text

   banks  credits  port depth  skip below  mean   lowest  highest
       4       67           4           0  3.938  3.924   3.961
       4       67           4           3  3.950  3.940   3.973
       4       67           8           3  3.963  3.949   3.985
       4      134           4           0  3.971  3.953   3.993

A fifth bank changes nothing. Letting a port offer its oldest flit for a slice that holds at least three credits
reaches the limit on the mean but not in every seed, and more buffering lifts the figure further. The 67 credits are
bounded by the bank-select proof and the four-entry queues by the cluster credits of the link, so each change alters
the architecture and is left for a reviewed change.
