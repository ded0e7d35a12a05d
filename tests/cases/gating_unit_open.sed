# the enable of unit 0 held high
s/assign enable_unit   = unit_active | {NUM_MAC_UNITS{!rst_sync_n}};/assign enable_unit   = unit_active | {NUM_MAC_UNITS{!rst_sync_n}} | NUM_MAC_UNITS'(1);/
