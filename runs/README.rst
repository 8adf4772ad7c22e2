==========
Run table
==========

Each run that decided something is listed in the following table. Times are
in ps and areas in um2. WNS and TNS are the flow's report at the stage
reached, with estimated parasitics and ideal clocks.

=================== ======= ============== ======== =========== ====== ========= ===== ============= ===========================
Run                 QUEUES  Stage reached  WNS      TNS         Hold   Overflow  DRC   Cell area     Record
=================== ======= ============== ======== =========== ====== ========= ===== ============= ===========================
trial-512           512     global place   -612     -1,964,591  n/a    n/a       n/a   18,379        trial_synthesis.rst
trial-384           384     global place   -443     -1,008,155  n/a    n/a       n/a   14,970        trial_synthesis.rst
=================== ======= ============== ======== =========== ====== ========= ===== ============= ===========================

Hold, overflow and DRC are not available before clock tree synthesis and
routing. The layout picture sqs_gpl_384.png shows the 384-queue run after
global placement: macros in blue, standard cells in green. Cells still stand
over the staging banks at this stage, because global placement is not
legalized.
