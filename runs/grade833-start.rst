Speed grade of 833 ps: the layout of release 1.1 at 833 ps
==========================================================

The first record of the 833 ps grade. The routed layout of release 1.1
(commit 2e96892, the functional ECO's layout, build/flow/feco) was timed by the
sign-off command with the grade's configuration, which sets clk to 833 ps in
func and bist and leaves shift at 10 ns, and nothing else changed: the
release's parasitics are extracted afresh by the sign-off, every port budget
stays in picoseconds as in release 1.1, and the uncertainty and derates are
the specification's. From the project's root::

    signoff run signoff/ipred_833.toml --only slack -D layout=build/flow/feco \
      --out build/signoff/g833_start -j 4
    python3 scripts/slack_classes.py build/signoff/g833_start --modes func bist --corners SS FF

``scripts/slack_classes.py`` reads the sign-off's timing tables
(``timing/MODE/CORNER/sta.tsv``: one row per endpoint with its worst path's
startpoint and slack) and sorts the endpoints into the classes below, the
first rule that matches winning: an enable of ``u_cg_residual`` or
``u_cg_command`` from a port; a path from ``reset_n_q``; a path from an input
port; a path to an output port; a path into a macro pin (SRAM write); a path
from a macro's ``rd_out`` (SRAM read); any other clock gate enable; memory
BIST; the rest by the unit of the endpoint.

Result by mode and corner
-------------------------

=========  ==========================================  =================
mode, SS   setup                                       hold
=========  ==========================================  =================
func       WNS -75.8 ps, TNS -49.7 ns, 2,777 failing   +34.5 ps
bist       WNS -75.8 ps, TNS -49.7 ns, 2,777 failing   +34.5 ps
=========  ==========================================  =================

=========  ==========================================  =================
mode, FF   setup                                       hold
=========  ==========================================  =================
func       +89.2 ps, none failing                      +11.8 ps
bist       +89.2 ps, none failing                      +11.8 ps
=========  ==========================================  =================

Of 47,662 timed endpoints in each mode. bist equals func here: the BIST paths
at 833 ps fail in neither mode's worst list, and the setup misses lie in
logic that both modes time alike. Hold is unchanged from release 1.1 (+11.8 ps
at FF), as it must be, since a hold check does not depend on the period.

Failing classes, func at SS
---------------------------

=============================================  =========  =========  ================================================
class                                          worst      failing    worst path
=============================================  =========  =========  ================================================
rst_n and cmd_valid into the unit gates'       -75.8 ps   2 of 2     rst_n -> u_cg_residual.u_icg/ENA
enables
datapath into u_cross_component                -74.0 ps   105        alpha[2] -> result_high[15]
datapath into u_angular_predictor (weighting)  -72.3 ps   328        u_weighting.lane[6].top_class[0] ->
                                                                     side_term[14]
datapath into u_reference_builder              -71.9 ps   2,086      gradient_top[0] -> gradient_top[19]
datapath into u_neighbor_store                 -48.7 ps   114        line_word[1] -> macro_cr[56]
datapath into u_command_decoder                -45.1 ps   1          u_block_sequencer.ctu_x[5] -> cmd_ready_q
datapath into u_block_sequencer                -44.4 ps   17         u_reference_builder.state[2] -> credits[11]
datapath into u_reconstruction                 -41.6 ps   71         u_residual_buffer.head_select[0] -> rec_data[76]
port inputs into port registers                -40.5 ps   29         cmd_data[42] -> u_command_decoder.port_data[42]
unit and entry clock gate enables              -36.4 ps   20         u_reconstruction.rec_y[2] ->
                                                                     left_entry[69].u_cg_entry.u_icg/ENA
reset_n_q fanout                               -30.7 ps   3          reset_n_q -> u_cg_reconstruction.u_icg/ENA
datapath into u_residual_buffer                -5.4 ps    1          res_port_valid -> pending[10]
registers to output ports                      +6.9 ps    0          u_reconstruction.pix_shape -> pix_shape
SRAM write (into macro pins)                   +10.2 ps   0          macro_bist_mode[4] -> u_mem_chroma_line1 wd_in[65]
=============================================  =========  =========  ================================================

The datapath classes hold 2,722 of the 2,777 failing endpoints, 2,086 of them
in the reference builder. No SRAM pin fails.

SRAM write slack of every macro at SS (func), the worst path into any of its
input pins, with the early macro clock of release 1.1 (about 90 ps at SS)::

    u_mem_ccp0 +16.6    u_mem_ccp1 +56.9    u_mem_ccp2 +68.9    u_mem_ccp3 +50.6
    u_mem_chroma_line0 +96.1    u_mem_chroma_line1 +10.2    u_mem_chroma_line2 +119.7
    u_mem_luma_line0 +115.2     u_mem_luma_line1 +141.6     u_mem_luma_line2 +55.5
    u_mem_residual0 +138.8  u_mem_residual1 +137.4  u_mem_residual2 +86.0
    u_mem_residual3 +108.3  u_mem_residual4 +154.2  u_mem_residual5 +134.6  (ps)

The reads fail nowhere: only one endpoint's worst path starts at a macro's
``rd_out`` (u_mem_residual1, +488.9 ps); the others' read paths are not the
worst into any endpoint.

Against the starting figures of the grade's plan
-------------------------------------------------

The plan quoted the hand-off views timed with the period changed: setup WNS
-84.7 ps, TNS -83.4 ns, 3,937 failing endpoints, hold +34.5 ps at SS. The
sign-off, which reads its own extraction, gives -75.8 ps, -49.7 ns and 2,777
endpoints. -75.8 ps is exactly the released worst of +34.2 ps less the 110 ps
of period, which confirms the review's point G1 (the hand-off figures are about
9 ps pessimistic and could not come from sign-off). The classes are those of
the plan, with these corrections: rst_n into the residual gate is -75.8 ps
(not -77.3) and cmd_valid into the command gate -61.9 ps (not -67.6); cmd_data into the command port registers -40.5 ps (not -40.3);
reset_n_q fanout -30.7 ps (not -46.4), and the reconstruction position into
the entry gates -36.4 ps (not -48.5). bist was timed too, and equals func.
Hold at SS is +34.5 ps as the plan said, and +11.8 ps at FF.
