# Turn the output buffer of irq_err into an inverter
/^ *BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
N
/\.Y(irq_err));/ s/^\( *\)BUFx[0-9a-z]*_/\1INVx2_/
}
