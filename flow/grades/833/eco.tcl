# Speed grade of 833 ps: ECO settings

# u_mem_luma_line1's routed early offset came to 63.6 ps at SS, under the own clock check's window of
# 64 to 96 ps about 80 ps. Its chain holds an HB3xp67, two BUFx4f and a BUFx12f, and the HB3xp67
# becomes an HB2xp67: timed on the routed wires, 75.9 ps at SS and 50.3 ps at FF (36.8 to 55.2 ps).
#
# The whole sign-off run on the layout of commit 52ae2e9 missed setup at SS by up to 1.3 ps on four
# command inputs into their port registers (cmd_data[12], [20], [57] and [46]; [50], [36] and [27]
# passed by 0.7 to 2.3 ps). Each of those seven runs through an HB4xp67, an HB2xp67 and the input
# buffer, which hold repair strung for the command gate's late clock; the other command inputs carry
# one hold cell fewer and passed by 4.0 ps or more. Each HB2xp67 becomes an HB1xp67. The same run
# read hold on these inputs at 30.8 to 31.8 ps at FF in func and 27.0 ps in shift. The whole run
# after the swap (commit c2fc59a) read them at +24.6 to +28.1 ps of setup at SS, and at 20.6 ps of
# hold at FF in func and 15.7 ps in shift.
set eco_cell_swaps {
  macro_clock_delay37445 HB2xp67_ASAP7_75t_L
  hold46350 HB1xp67_ASAP7_75t_R
  hold46348 HB1xp67_ASAP7_75t_R
  hold46352 HB1xp67_ASAP7_75t_R
  hold46354 HB1xp67_ASAP7_75t_R
  hold46338 HB1xp67_ASAP7_75t_R
  hold46342 HB1xp67_ASAP7_75t_R
  hold46344 HB1xp67_ASAP7_75t_R
}
