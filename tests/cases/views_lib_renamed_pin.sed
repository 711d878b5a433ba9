s/pin("snap_strobe")/pin("snap_strobe_spare")/
