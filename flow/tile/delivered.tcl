# SPINE
set spine_widens 0                  ;# the delivered tile keeps release 1.3's outline and pins, so its spine rows hold the patched top's cells at 55%

# PINS
set pin_file $::env(FLOW_PIN_FILE)  ;# the frozen tile's pins
