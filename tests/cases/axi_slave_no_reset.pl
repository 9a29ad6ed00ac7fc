# netlist with the AXI slave left out of reset

# Tie the reset pin of every flop of the AXI slave high, so that its state starts and stays unknown.
local $/;
my $text = <STDIN>;
my $count = ($text =~ s/(\\u_axi_slave\.\S+\s+\([^;]*?\.RESET_B\()[^)]*\)/$1 . "1'b1)"/ge);
print STDERR "tied $count resets of the AXI slave high\n";
print $text;
exit($count ? 0 : 1);
