# one pin of the abstract under another name
s/^  PIN rx_valid$/  PIN rx_valid_in/
s/^  END rx_valid$/  END rx_valid_in/
