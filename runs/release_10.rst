==============
Release run 10
==============

Release run 10 lays out the RTL of ``750e9b9`` again, because release run 9's folder was lost with its machine
during the top's detailed route. It is a clean build of both levels at 12 threads, begun at 00:23 UTC on
2026-12-30 with ``make THREADS=12 port-final port-abstract``, then ``make THREADS=12 top-final top-abstract`` and
``make THREADS=12 signoff``. The flow is that of release run 9 (``f042c40``), with the top's Vt swaps taken from
the detailed route by default. The partition is built again at the thread count of ``port_final_7``.
