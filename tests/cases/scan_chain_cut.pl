# netlist with a cut scan chain

# Tie low the scan input of the first register of the design, spare flops aside, which cuts its chain there.
my $inside = 0;
my $cut = 0;
while (my $line = <STDIN>) {
    if ($line =~ /^\s*sg13g2_sdf\w+\s+(\S+)/) {
        $inside = ($1 !~ /^spare_/);
    }
    if ($inside && !$cut && $line =~ s/\.SCD\([^)]*\)/.SCD(1'b0)/) {
        $cut = 1;
        print STDERR "cut the scan input at line $.\n";
    }
    print $line;
}
exit($cut ? 0 : 1);
