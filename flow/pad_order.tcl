# Pad order

# Counter-clockwise round the die. Each side is listed in that
# direction: north from east to west, west from north to south, south from
# west to east, east from south to north. Supply words take the next unused
# supply pad of their kind.
set pad_order {
  north {
    e1_rx_clk[0]  e1_rx_data[0]  e1_tx_data[0]
    e1_rx_clk[1]  e1_rx_data[1]  e1_tx_data[1]
    e1_rx_clk[2]  e1_rx_data[2]  e1_tx_data[2]
    VDD VSS IOVDD IOVSS
    e1_rx_clk[3]  e1_rx_data[3]  e1_tx_data[3]
    e1_rx_clk[4]  e1_rx_data[4]  e1_tx_data[4]
  }
  west {
    e1_rx_clk[5]  e1_rx_data[5]  e1_tx_data[5]
    e1_rx_clk[6]  e1_rx_data[6]  e1_tx_data[6]
    e1_rx_clk[7]  e1_rx_data[7]  e1_tx_data[7]
    VDD IOVDD e1_tx_clk IOVSS VSS
    e1_rx_clk[8]  e1_rx_data[8]  e1_tx_data[8]
    e1_rx_clk[9]  e1_rx_data[9]  e1_tx_data[9]
    e1_rx_clk[10] e1_rx_data[10] e1_tx_data[10]
  }
  south {
    e1_rx_clk[11] e1_rx_data[11] e1_tx_data[11]
    e1_rx_clk[12] e1_rx_data[12] e1_tx_data[12]
    e1_rx_clk[13] e1_rx_data[13] e1_tx_data[13]
    VDD VSS IOVDD IOVSS
    e1_rx_clk[14] e1_rx_data[14] e1_tx_data[14]
    e1_rx_clk[15] e1_rx_data[15] e1_tx_data[15]
  }
  east {
    VDD VSS
    rst_n test_mode scan_en
    IOVDD core_clk IOVSS
    rmii_ref_clk rmii_crs_dv rmii_rxd[0] rmii_rxd[1] rmii_rx_er
    rmii_tx_en rmii_txd[0] rmii_txd[1]
    VDD VSS
  }
}
set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
