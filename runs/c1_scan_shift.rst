C1: shift paths behind clock gates
==================================

The first ``scan_shift`` constraints held ``scan_en`` at 1 on the port. That pin
also drives the test enable of every clock gate, and the sign-off timer passes
no clock edge through a gate whose test enable is held at 1. On P1's placed
design, 1,700 of 11,206 scan inputs had no timed path in shift:

.. code-block:: text

   FAIL check_scan_timing: 1700 of 11206 scan inputs are untimed in shift, for example:
     u_axi.m_axi_wdata[123]$_DFFE_PP_/SI

The case is now set on the scan flops' SE pins only, and the gates' test enables
stay free, so the shift clock reaches every gated register. With that constraint
all scan inputs are timed (11,318 in P3). ``make check-scan-timing`` runs the
check on every placement and ``make check-scan-timing-cases`` shows it failing
on the old constraint, which is kept in ``tests/cases``. Sign-off's
``constrained`` check passed with both constraints, so only this check sees it.
