Runs
====

Each row is one run of the layout flow or of the sign-off command that decided
something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, hold at the fast corner. Overflow is the global
router's count of tracks over capacity; DRC is the detailed router's count. The
records beside this file give the cause and the fix where a run changed the plan.

========= ======== ========= ============= ======== ======== ========= ========= ===== ======== =======
Run       Level    Commit    Stage         WNS (ns) TNS (ns) Hold (ns) Overflow  DRC   Cells    Util
========= ======== ========= ============= ======== ======== ========= ========= ===== ======== =======
part-1    cqp_part 00a284c   placement     -0.477   -30.0    not run   not run   -     14,926   55.9%
part-2    cqp_part 58d5d4d   placement     -0.236   -0.303   -0.162    -         -     14,654   55.7%
part-2    cqp_part 58d5d4d   clock tree    +0.590   0        +0.100    -         -     16,205   57.7%
part-2    cqp_part 58d5d4d   routing       +0.939   0        +0.054    1,864     0     16,398   57.9%
part-2s   cqp_part 58d5d4d   sign-off      +0.278   0        +0.068    -         0     16,398   57.9%
top-1     cqp_top  00a284c   placement     +0.273   0        not run   not run   -     12,021   91.7%
top-2     cqp_top  d759d3d   placement     +0.519   0        -0.164    -         -     19,173   93.2%
top-2     cqp_top  d759d3d   clock tree    +0.849   0        +0.100    -         -     20,597   93.6%
top-2     cqp_top  d759d3d   routing       +0.774   0        +0.069    8,918     0     21,834   93.8%
top-2s    cqp_top  d759d3d   sign-off      +0.582   0        +0.057    -         0     21,834   93.8%
top-3     cqp_top  58d5d4d   placement     +0.332   0        -0.164    -         -     19,484   93.3%
top-3     cqp_top  58d5d4d   clock tree    +0.973   0        +0.101    -         -     20,488   93.6%
top-3     cqp_top  58d5d4d   routing       +1.144   0        +0.091    7,593     0     21,729   93.8%
top-3s    cqp_top  58d5d4d   sign-off      +0.880   0        +0.078    -         0     21,729   93.8%
========= ======== ========= ============= ======== ======== ========= ========= ===== ======== =======

The top's utilization counts the four partitions as macros. The sign-off rows
come from the whole runs of the sign-off command, which extracts its own
parasitics; the others come from the flow's reports on its own estimates.
Overflow at global routing was left to the detailed router, which ended with no
violation at both levels.

Records:

- ``part-1.rst``: the first placement of the partition and the registered
  handshake that followed.
- ``part-2.rst``: the partition to routing and its first whole sign-off run.
- ``top-2.rst``: the top's timing in synthesis, its routing and its whole run,
  and top-3, the layout that followed.

part-2 and top-3 are built from the sources of commit 58d5d4d; the commits
after it change the documents, the sign-off records and a default path in
``flow/flow.mk``, not the RTL, the constraints, the testbench or the layout
steps. part-2s passed every check
of the sign-off command (``signoff/reports/cqp_part.txt``), and top-3s every
check but mutants (``signoff/reports/cqp_top.txt``).
