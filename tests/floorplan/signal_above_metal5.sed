# expect: FAIL signal_layers setting
s/^set signal_layers .*/set signal_layers Metal2-TopMetal1/
