# stat_rdata keeps its value under reset instead of clearing
s/^\([[:space:]]*\)stat_rdata <= 32'd0;$/\1stat_rdata <= stat_rdata;/
