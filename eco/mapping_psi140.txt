# Release 1.4 on the 140 MHz grade: connections to the nets of its release 1.3 netlist (build/psi140/8_eco1.v)
# cell                                 pin      net                          function

# Length check, spare group 40 beside the sticky flags
spare_40_mux2_1_a                      A0       spare_40_tielo_b_net         length over 2048: low while line_length[11] is 0
spare_40_mux2_1_a                      A1       _00737_                      length over 2048: line_length[10:2] not zero, enough beside the step check
spare_40_mux2_1_a                      S        u_ring_node.line_length[11]  length over 2048: line_length[11]
spare_40_mux2_1_a                      X        eco2_length_over             length over 2048
spare_40_nor2_1_a                      A        _00741_                      length short or off step: length in step and at least 16
spare_40_nor2_1_a                      B        spare_40_tielo_a_net         length short or off step: tied low, so the gate inverts
spare_40_nor2_1_a                      Y        eco2_length_short            length under 16 or not a multiple of 4
spare_40_o21ai_1_a                     A1       eco2_length_over             length set, low active: invalid length
spare_40_o21ai_1_a                     A2       eco2_length_short            length set, low active: invalid length
spare_40_o21ai_1_a                     B1       _00743_                      length set, low active: apply command
spare_40_o21ai_1_a                     Y        eco2_length_set_n            length set, low active
spare_40_inv_1_a                       A        eco2_length_set_n            length set
spare_40_inv_1_a                       Y        eco2_length_set              length set: an apply with an invalid length

# Write-1-to-clear and the flag register
spare_40_nand2_1_b                     A        _00848_                      length clear, low active: status write
spare_40_nand2_1_b                     B        net9255                      length clear, low active: ring_in_data[8]
spare_40_nand2_1_b                     Y        eco2_length_clear_n          length clear, low active
spare_40_a21oi_1_a                     A1       eco2_length_refused          flag next state, low active: hold
spare_40_a21oi_1_a                     A2       eco2_length_clear_n          flag next state, low active: no clear
spare_40_a21oi_1_a                     B1       eco2_length_set              flag next state, low active: set wins
spare_40_a21oi_1_a                     Y        eco2_length_next_n           flag next state, low active
spare_40_inv_1_b                       A        eco2_length_next_n           flag next state
spare_40_inv_1_b                       Y        eco2_length_next             flag next state
spare_40_sdfrbpq_1_b                   CLK      clknet_0__00465_             length refused: gated clock of the sticky flags
spare_40_sdfrbpq_1_b                   RESET_B  net7767                      length refused: synchronized ring_rst_n of flags[4]
spare_40_sdfrbpq_1_b                   D        eco2_length_next             length refused: next state
spare_40_sdfrbpq_1_b                   SCD      u_ring_node.flags[4]         length refused: scan in from flags[4]
spare_40_sdfrbpq_1_b                   SCE      scan_en_branch_0_474         length refused: scan enable of flags[1]
spare_40_sdfrbpq_1_b                   Q        eco2_length_refused          status bit 8, length refused
u_ring_node.line_length[4]$_DFF_PP0_   SCD      eco2_length_refused          scan: the flop after flags[4] now follows the flag

# Status read of bit 8, spare group 44 beside the port register
spare_44_nand2_1_a                     A        _00843_                      status bit 8 read, low active: address 12
spare_44_nand2_1_a                     B        eco2_length_refused          status bit 8 read, low active: flag
spare_44_nand2_1_a                     Y        eco2_status8_n               status bit 8 read, low active
spare_44_nor2_1_a                      A        eco2_status8_n               status bit 8 read
spare_44_nor2_1_a                      B        eco1_01036                   status bit 8 read: no register read, low active
spare_44_nor2_1_a                      Y        eco2_status8_read            status bit 8 read
spare_44_nor2_1_b                      A        eco1_03063                   port word bit 8, low active: release 1.3 word
spare_44_nor2_1_b                      B        eco2_status8_read            port word bit 8, low active: status bit 8 read
spare_44_nor2_1_b                      Y        eco2_out8_n                  port word bit 8, low active
spare_44_inv_1_a                       A        eco2_out8_n                  port word bit 8
spare_44_inv_1_a                       Y        eco2_out8                    port word bit 8
u_ring_node.ring_out_data[8]$_DFF_PP0_ D        eco2_out8                    port register bit 8 takes the new word

# Tie cells of the two groups, whose nets give up the inputs taken above
spare_40_tielo_a                       L_LO     spare_40_tielo_a_net         tie of group 40, keeps its other inputs low
spare_40_tielo_b                       L_LO     spare_40_tielo_b_net         tie of group 40, keeps its other inputs low
spare_40_tielo_c                       L_LO     spare_40_tielo_c_net         tie of group 40, keeps its other inputs low
spare_40_tielo_d                       L_LO     spare_40_tielo_d_net         tie of group 40, keeps its other inputs low
spare_44_tielo_a                       L_LO     spare_44_tielo_a_net         tie of group 44, keeps its other inputs low
spare_44_tielo_b                       L_LO     spare_44_tielo_b_net         tie of group 44, keeps its other inputs low

# Revision 0x0104: bits 0 and 1 to their low cell, bit 2 to its high cell
revision_0_high                        L_HI     -                            revision bit 0 no longer driven high
revision_0_low                         L_LO     eco1_02930                   revision bit 0 is 0
revision_1_high                        L_HI     -                            revision bit 1 no longer driven high
revision_1_low                         L_LO     eco1_02951                   revision bit 1 is 0
revision_2_low                         L_LO     -                            revision bit 2 no longer driven low
revision_2_high                        L_HI     eco1_02975                   revision bit 2 is 1
