0,/^  flop /{/^  flop /d}
