/\.SCD(spare_/!{
  0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
}
