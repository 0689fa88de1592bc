R21: releases 1.0 and 1.1 with the grade's shared scripts
==========================================================

The grade changed scripts that 1.0 and 1.1 share (R18, section 1.0 and 1.1 unchanged). R21 ran both releases'
release bars in a clean clone of commit 4e99405 beside the project, the first commit with all of those changes:
``make signoff-released SIGNOFF_ARGS=--release`` and then ``make signoff-stats SIGNOFF_STATS_ARGS=--release``. It
shared the host with R19 and R20 and took 9,047 s, 5,628 of them for 1.0.

.. list-table::
   :header-rows: 1

   * - Release
     - Verdict
     - Record check
     - Own checks
   * - 1.0
     - SIGNOFF PASS, 29 checks passed
     - 44 of R08's figures within 2%
     - all passed
   * - 1.1
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
     - 50 of R15's figures within 2%
     - all passed

Both blocks came out as released, to the bit:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - ``build/layout/final.def``, ``final.v`` (1.0)
     - f298d641c7028c06088c9e38808fe093, 10e10c0ac2a2265745c50628f2457905
   * - ``build/stats/layout/final.def``, ``final.v`` (1.1)
     - f5ff117f2eebde1242c4a3ac2334b449, 17aea20e9e464c676209b98767f9f99b

The own checks gave 1.0's figures of R08 again (idle power 10.12% of full load, SLVT 4.2%, chains of at most 312
flops) and 1.1's of R15 (10.03%, 4.2%, 381). The commits after 4e99405 change no script that the 1.0 and 1.1 builds
read but the ``make`` macro that runs sign-off and the own checks, the DEF reader of the targets check, which also
keeps places now, and the own checks' handling of spare cells, which 1.0 and 1.1 do not hold.
