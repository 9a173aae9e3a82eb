# gbn_rx, implementation flow of A0

source [file join [file dirname [info script]] gbn_rx_flow.sdc]
source [file join [file dirname [info script]] gbn_rx_a0.sdc]
