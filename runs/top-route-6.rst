Top level with the mended pixel input, first layout
====================================================

The first layout of the top after the port defects were mended (commit 3d02338's RTL, ``runs/ports-1.rst``) ran
with the flow of release 1.6 at 8 threads, with the lane rebuilt from an empty folder. It was stopped in detailed
routing, because global routing had left setup negative on paths that repair could not shorten.

.. code-block:: text

   stage 10_global_route
   setup_wns_ps -25.3
   setup_tns_ps -96.8
   hold_worst_slack_ps 1.0
   cells 36497

   Startpoint: u_fusion/hold_eof$_SDFFE_PP0P_     Endpoint: u_pix_in/_1759_ (clock-gate enable)   -25.3
   Startpoint: u_fusion/hold_eof$_SDFFE_PP0P_     Endpoint: u_pix_in/skid_count[2]                 -21.2
   Startpoint: u_fusion/hold_eof$_SDFFE_PP0P_     Endpoint: u_pix_in/s_axis_pix_tready             -20.8
   Startpoint: u_totals/open[4]                   Endpoint: u_pix_in/blur_credits[5]               -5.2

Cause
-----

The fusion unit's ``hold_eof`` starts in the east band and crosses the die to the pixel input at the west edge
(about 330 ps of wire and buffers at the slow corner), and the totals unit's ``totals_free`` does the same from the
middle. Both feed the pixel input's decision of what it takes in a cycle. The rules that hold every row to the
first row's width and close a frame without eof put three more gates between that decision and the skid buffer's
count, its clock gate and ``s_axis_pix_tready``, so the cross-die wire no longer fits in front of them.

Fix
---

Both signals now pass a register beside the pixel input (``eof_held`` and ``totals_moved``), and the fusion unit
waits one more cycle before it opens the model window, so that an eof pair taken in the cycle before the hold
reaches the input is still counted. A pair with sof waits one cycle longer for the totals, and ``WINDOW_OPEN``
rises 3 ``clk`` cycles after the request is written instead of 2. The drop of a long row's extra pairs no longer
waits on the frame close, which cannot fall in the same cycle. The bench passes with the workload's figures
unchanged (760, 1,236 and 1,547). The layout that follows is ``signoff-9``.
