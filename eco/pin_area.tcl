# Pin stubs of the ECO's routed database
read_db $::env(ECO_PIN_DB)
source flow/pin_stubs.tcl
write_db $::env(ECO_PIN_DB)
