.. ----------------------------------------------------------------------------
.. README.rst
.. Table of flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slack is at the slow corner in ``func`` unless
a column says otherwise; a dash marks a figure the run did not reach.

=== ============================== ============ ========= ========= ========= ========= ========== ========= ================
Run Stage reached                  Setup WNS    Setup TNS Hold WNS  Overflow  DRC count  Cells     Core util Record
=== ============================== ============ ========= ========= ========= ========= ========== ========= ================
01  Synthesis, N = 8 and N = 10    --           --        --        --        --        36,686 and --        01_first_synthesis
                                                                                        39,722
02  Placement, ideal clocks        +21.7 ps     0         +15.1 ps  --        --        --         52.1%     02_first_placement
03  GDS                            -102.4 ps    -12,014   -14.1 ps  0         0         49,364     54.6%     03_scan_clock_tree_route
                                                ps        (shift)
04  Global route                   -123.6 ps    -45,277   +25.0 ps  0         --        60,126     55.7%     04_select_copies_clock_tree
                                                ps        (FF)
05  GDS, whole sign-off run        -24.0 ps     -24.0 ps  -9.2 ps   0         0         54,361     55.1%     05_collar_copies_grid
                                                          (shift)
06  GDS and ECO, SIGNOFF PASS      +23.3 ps     0         +2.6 ps   0         0         54,365     55.1%     06_gate_enables_eco
                                                          (FF)
07  Clean checkout to GDS, slew    +17.3 ps     0         +3.3 ps   0         0         54,265     55.1%     07_clean_checkout
    ECO, SIGNOFF PASS                                     (FF)
08  GDS, sign-off run stopped in   -53.7 ps     -183.3 ps met       0         --        56,862     55.3%     08_collar_gates_scan_out
    DRC and mutants                (output)     (output)
09  Clean checkout to GDS, whole   +8.3 ps      0         -4.0 ps   0         0         57,088     55.3%     09_clean_checkout_collar_line
    sign-off run, FF slew miss                            (FF)
10  GDS from run 09's clone after  +5.8 ps      0         +3.3 ps   0         0         57,091     55.3%     10_grt_slew_margin_launch_swap
    the ECO changes, SIGNOFF PASS                         (FF)
11  Clean checkout to GDS, whole   +5.8 ps      0         +3.3 ps   0         0         57,091     55.3%     11_run_of_record
    sign-off run, SIGNOFF PASS                            (FF)
12  Clean checkout to GDS, views,  +5.8 ps      0         +3.3 ps   0         0         57,091     55.3%     12_release_1_0
    release bars, SIGNOFF PASS                            (FF)
13  Margin ECO on release 1.0's    +15.2 ps     0         +11.3 ps  0         0         57,397     55.3%     13_margin_eco
    database, views, SIGNOFF PASS                         (FF)
    on both configurations
14  CTRL repair, mode constants,   +15.4 ps     0         +11.8 ps  0         0         57,751     55.3%     14_ctrl_repair_constants
    new database, margin ECO,                             (FF)
    views, SIGNOFF PASS on both,
    skew and harness misses
15  Clock tree repair from the     +11.4 ps     0         +11.6 ps  0         0         57,690     55.3%     15_clock_tree_skew
    tree on, margin ECO, views,                           (FF)
    SIGNOFF PASS on both, skew
    met, harness miss
=== ============================== ============ ========= ========= ========= ========= ========== ========= ================
