// cycle counts of the macro models, read by the power-virus run
package rbe_macro_activity;
  int unsigned enabled_cycles = 0;
  int unsigned idle_cycles = 0;
endpackage
