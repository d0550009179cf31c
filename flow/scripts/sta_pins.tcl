# TIMING PINS BY EXACT NAME
# get_pins reads its argument as a list of patterns, and a name whose
# instance carries escaped brackets (u_frequency_combiner.product_i\[1\]\[0\]$_DFF_P_)
# matches nothing there, with only a warning (STA-0363). insert_buffer then
# inserts nothing, with another warning (RSZ-3015). In run 33 this kept 14
# far-pin buffers off tributary 1's product_i links and left a scan input
# on the reset register's output, which missed hold by 88 ps at SS at
# sign-off. These procedures look each name up exactly and stop the stage
# on a name that has no timing pin.
proc named_pins { names } {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin == "" || $pin == "NULL" } {
      utl::error FLW 1011 "No timing pin named $name."
    }
    lappend pins $pin
  }
  return $pins
}

proc iterm_pins { iterms } {
  return [named_pins [lmap iterm $iterms { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
