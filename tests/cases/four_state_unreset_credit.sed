/held_pcmd <= 5'd0;/d
