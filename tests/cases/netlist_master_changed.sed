# Gives the first inverter of revision A's synthesized netlist a stronger master
0,/^  sg13g2_inv_1 /s/^  sg13g2_inv_1 /  sg13g2_inv_2 /
