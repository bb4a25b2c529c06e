751dc66c47ea7fc9d7953cc7106f1159dedd7eff041515301e1c3641ce7effcc  6_final.def
