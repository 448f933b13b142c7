# KEENER-RFC functional mode, 900 MHz speed grade

# Hold the scan enable and test mode low, so that every clock gate and reset
# synchronizer works as in operation.
set ::keener_rfc_case {scan_en 0 test_mode 0}
source [file join [file dirname [info script]] keener_rfc_900.sdc]
