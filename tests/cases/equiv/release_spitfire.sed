# The earlier release takes a fit as better only when its chi-square is at most the best, not below it.
s/(fit_data\[31:0\] < best_chi2)/(fit_data[31:0] <= best_chi2)/
