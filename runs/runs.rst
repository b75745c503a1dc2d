=====================
Kaitaia-RCT Run Table
=====================

Each row is one run that decided something.
this table's last rows. Slack is at the SS corner with
ideal clocks unless the stage says otherwise; hold is the worst of SS and FF.
Overflow and DRC counts need global and detailed routing, which no run has
reached yet.

======  ==========  ===========  ===================  =========  ===========  =========  ========  =====  ===================================================
Run     Commit      Level        Stage reached        WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC    Result
======  ==========  ===========  ===================  =========  ===========  =========  ========  =====  ===================================================
B1      cbdcfb6     rct_top      bench                --         --           --         --        --     11 of 12 runs; ``drops`` failed (record B1)
B2      13d7a14     rct_top      bench                --         --           --         --        --     12 of 12 after the length-error fix
M1      7851c8d     rct_top      mutants              --         --           --         --        --     25/30 all (bar 26), 15/20 control (record M1)
M2      0ae1e4d     rct_top      mutants              --         --           --         --        --     28/30 all, 17/20 control
P1      9e76663     rct_bank     detailed placement   +21.1      0            -15.5      --        --     43.2% utilization, 15,722 instances (record P1)
P2      9e76663     rct_ingress  detailed placement   +38.5      0            -1.6       --        --     48.9% utilization, 29,910 instances
P3      9e76663     rct_top      detailed placement   -22.4      -69.3        -1088.8    --        --     die 611.7 x 112 um, 20,158 own instances (views without a tree)
P4      acf2d0d     rct_ingress  detailed placement   +28.8      0            -1.6       --        --     48.9% utilization, 29,912 instances (record P3)
P5      acf2d0d     rct_top      detailed placement   -23.6      -60.3        +3.6       --        --     views with a trial tree, repeaters on long nets (record P3)
======  ==========  ===========  ===================  =========  ===========  =========  ========  =====  ===================================================
