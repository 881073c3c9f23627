s/^  PIN xbar_valid$/  PIN xbar_valid_n/
s/^  END xbar_valid$/  END xbar_valid_n/
