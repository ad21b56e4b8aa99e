s/^\(clock final fast: .*from the mean [-+.0-9]* to \)[-+.0-9]* ps$/\1+40.0 ps/
