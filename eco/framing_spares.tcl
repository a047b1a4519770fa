# Spare cells that release 1.3 uses, with the net on each pin
# The nets are release 1.2's, as the specification's section "Metal-only ECO" lists them.

set spare_used {
  {spare_rxa_mux0 {A1 _040244_ A2 _040244_ B1 _025553_ B2 net1212 Y u_die_rx_a.framing_open_unbuffered}}
  {spare_rxa_buf0 {A u_die_rx_a.framing_open_unbuffered Y u_die_rx_a.framing_open_eco}}
  {spare_rxb_mux0 {A1 _040661_ A2 _040661_ B1 _027833_ B2 _027941_ Y u_die_rx_b.framing_open_unbuffered}}
  {spare_rxb_buf0 {A u_die_rx_b.framing_open_unbuffered Y u_die_rx_b.framing_open_eco}}
}
