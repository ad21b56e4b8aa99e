s/^\(clock final slow: .*insertion [-+.0-9]* to \)[-+.0-9]*\( ps, from\)/\1230.0\2/
