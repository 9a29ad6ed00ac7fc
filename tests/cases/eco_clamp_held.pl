# netlist whose clamp register never takes a write

# Feed the clamp register's output back to its data input, so that it holds its reset value.
my $text = do { local $/; <STDIN> };
my $held = $text =~ s{(\\u_registers\.clamp\$\S*\s*\(\s*\.Q\(([^)]*)\)[^;]*?\.D\()[^)]*\)}{$1$2)};
print $text;
print STDERR $held ? "held the clamp register\n" : "no clamp register found\n";
exit($held ? 0 : 1);
