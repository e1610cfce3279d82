.. =============================================================================
.. runs.rst                 Table of flow runs of fme
.. =============================================================================

==========
fme runs
==========

Every flow run that decided something is listed below, newest last. Setup
slack is at SS with 5% OCV and 35 ps uncertainty in the functional mode. Hold
is at SS and FF. Area is standard-cell area without taps and fill. A dash
means the stage was not reached.

=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ===============================
Run Commit               Stage      WNS (ps) TNS (ps) Hold     Overflow DRC    Cells    Area um2  Record
=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ===============================
1   95cdb11 (2 lanes)    placement  +0.9     0        --       --       --     61,076   9,510     ``01_first_synthesis.rst``
2   6445c37 (1 lane)     placement  +3.2     0        --       --       --     51,644   8,168     ``02_placement.rst``
=== ==================== ========== ======== ======== ======== ======== ====== ======== ========= ===============================
