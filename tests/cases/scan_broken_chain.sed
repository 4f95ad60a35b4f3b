# Chain 7 cut in front of its second lockup latch, whose D pin is taken off its net
s/ ( lockup_7_1 D )//
