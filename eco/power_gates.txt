# SRAM clock gates. Each gate takes the place of the SRAM's own clock buffer
# on its leaf net, so that the register tree keeps its loads, and sits part of
# the way from the leaf buffer to the old buffer's site (place, 1 = the site),
# where the SRAM's clock arrival comes nearest release 1.1's at both corners.
# sram                                  tap   gate                 buffer  place
u_control.u_profile                     leaf  ICGx5_ASAP7_75t_SL   -       0.5
u_forward_transpose.g_buffer[0].u_sram  leaf  ICGx5_ASAP7_75t_SL   -       1.0
u_forward_transpose.g_buffer[1].u_sram  leaf  ICGx5_ASAP7_75t_SL   -       1.0
u_inverse_transpose.g_buffer[0].u_sram  leaf  ICGx5_ASAP7_75t_SL   -       0.65
u_inverse_transpose.g_buffer[1].u_sram  leaf  ICGx5_ASAP7_75t_SL   -       0.6
u_ola.g_bank[0].u_sram                  leaf  ICGx5_ASAP7_75t_SL   -       0.75
u_ola.g_bank[1].u_sram                  leaf  ICGx5_ASAP7_75t_SL   -       1.0
