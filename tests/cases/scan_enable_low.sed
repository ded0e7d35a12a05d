# the first scan flop's scan enable tied low, so it captures its functional input while shifting
/^ *SDFH/,/;$/{
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
