# netlist of revision C with part of its patch undone

# Move the loads of the named kinds back onto the nets that they had in revision B. The edit's record
# has a line "kind net instance/pin ..." for each kind: event, enable and hold gate the count, and read
# carries REVISION.
my ($record_path, @kinds) = @ARGV;
open(my $record, '<', $record_path) or die "no record $record_path\n";
my %undo = map { $_ => 1 } @kinds;
my $text = do { local $/; <STDIN> };
my $moved = 0;

# Escape a name as Verilog writes it.
sub verilog_name {
    my ($name) = @_;
    $name =~ s/\\//g;
    return $name =~ /^[A-Za-z_][A-Za-z0-9_]*$/ ? $name : "\\$name ";
}

while (my $line = <$record>) {
    my ($kind, $raw, @pins) = split ' ', $line;
    next unless $undo{$kind};
    my $net = verilog_name($raw);
    for my $pin_path (@pins) {
        my ($instance, $pin) = $pin_path =~ m{^(.*)/([^/]+)$};
        my $name = verilog_name($instance);
        $moved += $text =~ s{(\Q$name\E\s*\([^;]*?\.\Q$pin\E\()[^)]*\)}{$1$net)}s;
    }
}
print $text;
print STDERR "moved $moved loads of @kinds back onto their revision B nets\n";
exit($moved ? 0 : 1);
