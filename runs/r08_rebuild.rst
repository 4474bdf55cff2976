.. ==========================================================
.. r08_rebuild.rst    Run 8, rebuild of run 7 from an empty build
.. ==========================================================

=============================================
Run 8: Rebuild of commit e710640 from scratch
=============================================

Run 8 was ``make signoff NUM_THREADS=4`` at commit ``e710640`` with an
empty ``build/``, meant as the first whole sign-off run. Synthesis,
placement and the clock tree repeated run 4 and run 5 exactly (placed
setup -0.265 ns, tree setup +0.151 ns and hold +0.051 ns, 41,894
instances), which shows that the flow repeats at a fixed thread count.

The routing stage stopped after global routing and antenna repair::

    [ERROR STA-0562] check_antennas -report_filtennas_global.rpt is not a known keyword or flag.
    Error: route.tcl, 95 STA-0562

OpenROAD reads a script in pieces while it runs, and ``flow/route.tcl``
was rewritten in the work tree during the stage, so the interpreter read
a line cut at a shifted offset. The script at the commit is sound (run 7
passed the same line). The run was abandoned, since run 9 followed with
the changes below. Stage scripts are no longer edited in a work tree that
a run is using.
